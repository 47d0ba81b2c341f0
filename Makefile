# Rhodolite-OCC build: synthesis, layout through placement, and the CI checks.
# A stage reruns only when the content of its inputs changes: each keeps a
# hash of its inputs in a stamp file under build/.

TOP := rhodolite_occ
include blocks.mk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
RTL_FILES ?= $(filter rtl/occ_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_DIR := $(BLOCK_BUILD)/synth
FLOW_DIR := $(BLOCK_BUILD)/flow
EQUIV_DIR := $(FLOW_DIR)/equivalence
SIGNOFF_CONFIG := $(BLOCK_SIGNOFF)
ECO_SIGNOFF_CONFIG := signoff/occ_eco.toml
SIGNOFF_FLAGS ?=

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include tools/rules.mk
include tools/frame.mk
include tools/saturation.mk
include tools/scan_assertions.mk
include model/murphi/model.mk
include ci.mk

export PLATFORM_DIR THREADS RTL_FILES SYNTH_DIR FLOW_DIR
export NETLIST := $(SYNTH_DIR)/occ.v

SDC := constraints/occ_common.sdc constraints/occ_func.sdc constraints/occ_shift.sdc
FLOW_COMMON := flow/config.tcl flow/setup.tcl $(PERIOD_SDC) $(SDC) $(LAYOUT_HOOK)

# $(call hashed,stamp,inputs,recipe): runs the recipe unless the stamp holds
# the hash of the inputs and the recipe.
define hashed
	@mkdir -p $(dir $(1))
	@hash=$$( (cat $(2); echo '$(3)') | sha256sum | cut -c1-32); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(1); \
		( $(3) ) && echo "$$hash" > $(1); \
	fi
endef

.PHONY: all step-cases release-table final-occ_1200 drc-windows drc-record-case release-occ4-export release-occ4-tree release-occ4 release-occ4-digest release-occ4-checks release-occ4-cases release-occ_1200-export release-occ_1200-tree release-occ_1200 release-occ_1200-digest release-occ_1200-checks release-occ_1200-cases release-occ4-1.1-export release-occ4-1.1-tree release-occ4-1.1 release-occ4-1.1-digest release-occ4-1.1-checks release-occ4-1.1-cases release-occ4-1.1-equivalence release-occ_1200-1.1-export release-occ_1200-1.1-tree release-occ_1200-1.1 release-occ_1200-1.1-digest release-occ_1200-1.1-checks release-occ_1200-1.1-cases drc-screen eco-drc-compare eco-drc-compare-case eco-drc-windows counter-equivalence counter-equivalence-release-1.2 release-1.2-equivalence compare-pins compare-blocks release-check base-1.2 release-1.3 release-1.3-checks release-1.3-model release-cases eco-local eco-handoff-local eco-checks-local eco-drc-coverage eco-port-trace eco-guard eco-base eco eco-picture eco-paths eco-handoff eco-checks check-spares-eco synth synth-period-case floorplan place cts route recover hold final handoff signoff own-checks check-spares check-spares-case spare-picture sram-clock-case sram-clock-window-case hold-classes drc-coverage pin-table ci-flow equivalence early check-floorplan check-floorplan-case check-floorplan-utilization-case picture final-picture clean

all: place

synth:
	$(call hashed,$(SYNTH_DIR)/synth.stamp,tools/synth.tcl blocks.mk $(PERIOD_SDC) $(SDC) $(RTL_FILES),$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; })
	@grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/synth.log | tr '\n' ' '; echo
	@want=$$(awk -v period=$(CORE_PERIOD_NS) 'BEGIN { print int(period * 1000) }'); got=$$($(SYNTH_PERIOD) $(SYNTH_DIR)/estimate.rpt); \
	if [ "$$got" != "$$want" ]; then echo "synthesis aimed at $${got:-no} ps, but the block's core period is $$want ps"; exit 1; fi; \
	echo "synthesis period $$got ps"

# Synthesis of the speed grade without its period file must stop at the
# period check above.
SYNTH_PERIOD_CASE_DIR := $(SYNTH_DIR)/period_case

synth-period-case:
	@test "$(BLOCK)" = occ_1200 || { echo "synth-period-case needs the speed grade, BLOCK=occ_1200"; exit 1; }
	@rm -rf $(SYNTH_PERIOD_CASE_DIR)
	@if $(MAKE) --no-print-directory synth PERIOD_SDC= SYNTH_DIR=$(SYNTH_PERIOD_CASE_DIR) > $(SYNTH_PERIOD_CASE_DIR).log 2>&1; then \
		echo "synthesis without the period file passed the period check"; exit 1; fi
	@grep -q "^synthesis aimed at 888 ps, but the block's core period is 833 ps" $(SYNTH_PERIOD_CASE_DIR).log || { tail -5 $(SYNTH_PERIOD_CASE_DIR).log; exit 1; }
	@sh scripts/expected.sh $(SYNTH_PERIOD_CASE_DIR).log '^synthesis aimed at'
	@echo "CASE PASS: the period check stops a synthesis of the speed grade without its period file"

floorplan: synth
	$(call hashed,$(FLOW_DIR)/floorplan.stamp,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/power.tcl flow/scan_swap.tcl,$(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; })

place: floorplan
	$(call hashed,$(FLOW_DIR)/place.stamp,$(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/slack_map.tcl flow/spares.tcl flow/scan_stitch.tcl,$(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; })
	@grep -E '^(OUTLINE|FLOORPLAN)' $(FLOW_DIR)/floorplan.log; grep -E '^(worst slack|tns)' $(FLOW_DIR)/place.log

cts: place
	$(call hashed,$(FLOW_DIR)/cts.stamp,$(FLOW_DIR)/2_place.odb $(FLOW_COMMON) flow/cts.tcl flow/sram_clock.tcl flow/scan_order.tcl,$(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; })

# $(call extract,def,spef): sign-off's extraction of a routed layout.
extract = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) openroad -no_init -no_splash -exit flow/extract.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

# $(call timing,db,spef,prefix): each mode and corner in a session of its own.
timing = for mode in func shift; do for corner in slow fast; do \
		TIMING_DB=$(1) TIMING_SPEF=$(2) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_OUT=$(3)_$${mode}_$$corner \
		$(LAYOUT) flow/timing.tcl > $(3)_$${mode}_$$corner.log 2>&1 || { tail -20 $(3)_$${mode}_$$corner.log; exit 1; }; \
	done; done

route: cts
	$(call hashed,$(FLOW_DIR)/route.stamp,$(FLOW_DIR)/3_cts.odb $(FLOW_COMMON) flow/route.tcl flow/extract.tcl,\
		$(LAYOUT) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }; \
		mkdir -p $(FLOW_DIR)/route && $(call extract,$(FLOW_DIR)/routed.def,$(FLOW_DIR)/route/routed.spef))

recover: route
	$(call hashed,$(FLOW_DIR)/recover.stamp,$(FLOW_DIR)/5_route.odb $(FLOW_DIR)/route/routed.spef $(FLOW_COMMON) flow/recover.tcl,$(LAYOUT) flow/recover.tcl > $(FLOW_DIR)/recover.log 2>&1 || { tail -20 $(FLOW_DIR)/recover.log; exit 1; })
	@grep -E '^RECOVERY' $(FLOW_DIR)/recover.log

# Hold ECO on the routed, recovered layout, with the timing of every mode and
# corner before and after it.
HOLD_DIR := $(FLOW_DIR)/hold

hold: recover
	$(call hashed,$(HOLD_DIR)/hold.stamp,$(FLOW_DIR)/5_recover.odb $(FLOW_DIR)/5_recover.def $(FLOW_COMMON) flow/hold.tcl flow/extract.tcl flow/timing.tcl flow/sram_clock.tcl,\
		rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR) && \
		$(call extract,$(FLOW_DIR)/5_recover.def,$(HOLD_DIR)/recover.spef) && \
		$(call timing,$(FLOW_DIR)/5_recover.odb,$(HOLD_DIR)/recover.spef,$(HOLD_DIR)/before) && \
		{ $(LAYOUT) flow/hold.tcl > $(HOLD_DIR)/hold.log 2>&1 || { tail -20 $(HOLD_DIR)/hold.log; exit 1; }; } && \
		$(call extract,$(FLOW_DIR)/5_hold.def,$(HOLD_DIR)/hold.spef) && \
		$(call timing,$(FLOW_DIR)/5_hold.odb,$(HOLD_DIR)/hold.spef,$(HOLD_DIR)/after))
	@grep -h '^TIMING' $(HOLD_DIR)/before_*.log | sed 's/^/before /'
	@grep -h '^HOLD added' $(HOLD_DIR)/hold.log
	@grep -h '^TIMING' $(HOLD_DIR)/after_*.log | sed 's/^/after  /'
	@grep -h '^PORTS' $(HOLD_DIR)/after_*.log | sed 's/^/after  /'

final: hold
	$(call hashed,$(FLOW_DIR)/final.stamp,$(FLOW_DIR)/5_hold.odb $(HOLD_DIR)/hold.spef $(FLOW_COMMON) flow/final.tcl,\
		$(LAYOUT) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -20 $(FLOW_DIR)/final.log; exit 1; }; \
		cp $(HOLD_DIR)/hold.spef $(FLOW_DIR)/final/occ_final.spef)
	$(call hashed,$(FLOW_DIR)/gds.stamp,$(FLOW_DIR)/final/occ_final.def flow/gds_merge.py,klayout -zz -rd def=$(FLOW_DIR)/final/occ_final.def -rd gds=$(FLOW_DIR)/final/occ_final.gds -rd platform=$(PLATFORM_DIR) -r flow/gds_merge.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/gds.log; exit 1; })
	@mkdir -p $(FLOW_DIR)/synth && cp $(NETLIST) $(FLOW_DIR)/synth/occ_synth.v

# Views for chip integration: each timing view in a session of its own.
HANDOFF_DIR := $(BLOCK_BUILD)/handoff
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

handoff: final
	@mkdir -p $(HANDOFF_DIR)
	$(call hashed,$(HANDOFF_DIR)/handoff.stamp,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final/occ_final.spef $(FLOW_DIR)/final/occ_final.gds $(FLOW_COMMON) flow/handoff.tcl scripts/abstract_notch.py scripts/rename_cell.py scripts/port_slack.tcl scripts/vt_counts.tcl,\
		for corner in ss ff shift; do \
			HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
		done && \
		klayout -zz -rd mode=shape -rd lef=$(FLOW_DIR)/final/occ_box.lef -rd def=$(FLOW_DIR)/final/occ_final.def \
			-rd tech=$(TECH_LEF) -rd out=$(HANDOFF_DIR)/$(BLOCK_CELL).lef -rd cell=$(BLOCK_CELL) -r scripts/abstract_notch.py && \
		cp $(FLOW_DIR)/final/occ_final.gds $(HANDOFF_DIR)/$(BLOCK_CELL).gds && \
		cp $(FLOW_DIR)/final/occ_final.spef $(HANDOFF_DIR)/$(BLOCK_CELL).spef && \
		$(if $(filter-out $(TOP),$(BLOCK_CELL)),python3 scripts/rename_cell.py $(TOP) $(BLOCK_CELL) \
			$(HANDOFF_DIR)/$(BLOCK_CELL).gds $(HANDOFF_DIR)/$(BLOCK_CELL).spef $(HANDOFF_DIR)/$(BLOCK_CELL).v &&) \
		VT_INPUT=$(FLOW_DIR)/final/occ_final.def openroad -no_init -no_splash -exit scripts/vt_counts.tcl > $(HANDOFF_DIR)/vt_counts.txt 2>&1 || { tail -20 $(HANDOFF_DIR)/vt_counts.txt; exit 1; } && \
		for corner in slow fast; do \
			PORT_CORNER=$$corner PORT_INPUT=$(FLOW_DIR)/final/occ_final.def PORT_SPEF=$(FLOW_DIR)/final/occ_final.spef \
				openroad -no_init -no_splash -exit scripts/port_slack.tcl > $(HANDOFF_DIR)/port_slack_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/port_slack_$$corner.log; exit 1; }; \
		done && \
		grep -h '^PORT SLACK' $(HANDOFF_DIR)/port_slack_slow.log $(HANDOFF_DIR)/port_slack_fast.log > $(HANDOFF_DIR)/port_slack.txt)
	@ls $(HANDOFF_DIR)

# The sign-off command, then the project's own checks of what it does not
# measure, on the current release of each block: release 1.3 of the
# eight-bank block on rebuilt release 1.2, release 1.1 of the four-bank
# block on its rebuilt release 1.0, and the speed grade's release 1.0, every
# base and change held to its digest. The main-line eight-bank layout is not
# a release and is not signed off here. Each step writes its output to a log
# of its own in SIGNOFF_STEPS and prints one line, PASS, FAIL, MISS (a step
# on tests/listed_misses.txt) or NOT RUN (a step that it needs did not
# pass). The planted cases that each check must reject run inside the
# steps, so their rejections stand in the logs alone. All steps run even
# when one fails; the closing count exits 1 on any failure or listed miss.
SIGNOFF_STEPS := build/signoff/steps
STEP = sh scripts/step.sh $(SIGNOFF_STEPS)
SUB_MAKE = $(MAKE) --no-print-directory
SIGNOFF_SHOW := ^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)
PROOF_SHOW := EQUIVALENCE PASS

signoff:
	@test "$(BLOCK)" = occ || { echo "make signoff builds and signs off every block; leave BLOCK at occ"; exit 1; }
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
	@echo "make signoff: one log a step in $(SIGNOFF_STEPS)"
	@$(STEP) release-1.3 - '^RELEASE 1\.[23] PASS' $(SUB_MAKE) release-1.3
	@$(STEP) signoff-occ_eco release-1.3 '$(SIGNOFF_SHOW)' signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	@$(STEP) eco-checks release-1.3 - $(SUB_MAKE) eco-checks
	@$(STEP) release-1.3-model release-1.3 - $(SUB_MAKE) release-1.3-model
	@$(STEP) eco-port-trace release-1.3 - $(SUB_MAKE) eco-port-trace
	@$(foreach proof,$(EIGHT_BANK_PROOFS),$(STEP) $(proof) release-1.3 '$(PROOF_SHOW)' $(SUB_MAKE) $(proof);)
	@$(STEP) release-occ4-1.1 - '^RELEASE OCC4 1\.[01] PASS' $(SUB_MAKE) release-occ4-1.1
	@$(STEP) signoff-occ4_eco release-occ4-1.1 '$(SIGNOFF_SHOW)' signoff run signoff/occ4_eco.toml $(SIGNOFF_FLAGS)
	@$(foreach target,release-occ4-1.1-checks release-occ4-1.1-cases release-occ4-cases,$(STEP) $(target) release-occ4-1.1 - $(SUB_MAKE) $(target);)
	@$(STEP) release-occ4-1.1-equivalence release-occ4-1.1 '$(PROOF_SHOW)' $(SUB_MAKE) release-occ4-1.1-equivalence
	@$(STEP) release-occ_1200 - '^RELEASE OCC_1200 1\.0 PASS' $(SUB_MAKE) release-occ_1200
	@$(STEP) signoff-occ_1200 release-occ_1200 '$(SIGNOFF_SHOW)' signoff run signoff/occ_1200.toml $(SIGNOFF_FLAGS)
	@$(foreach target,release-occ_1200-checks release-occ_1200-cases,$(STEP) $(target) release-occ_1200 - $(SUB_MAKE) $(target);)
	@$(STEP) --summary

# The step runner must fail a run with a failed step, a listed miss, a step
# that could not run or a listed miss that passed, and pass only the rest.
step-cases:
	sh tests/cases/step_cases.sh build/cases/steps

# The eight-bank block's proofs: release 1.2's netlist against its own RTL in
# its export, and this tree's RTL against release 1.3's ECO netlist.
EIGHT_BANK_PROOFS := release-1.2-equivalence counter-equivalence counter-equivalence-release-1.2

# Checks of one block only: the eight-bank RTL against release 1.3's
# metal-only fix, and the derivative's slot, equivalence and round lengths.
ifeq ($(BLOCK),occ4)
BLOCK_CHECKS := compare-blocks equivalence rounds rounds-cases rows-late-case rows-pause-case full-frame-rounds-case
else ifeq ($(BLOCK),occ_1200)
BLOCK_CHECKS := compare-blocks equivalence
else
BLOCK_CHECKS := counter-equivalence
endif

own-checks: final handoff
	@mkdir -p $(FLOW_DIR)/cases
	$(MAKE) --no-print-directory scan scan-case SCAN_NETLIST=$(FLOW_DIR)/final/occ_final.v
	$(MAKE) --no-print-directory scan-frame scan-frame-case SCAN_FRAME_NETLIST=$(FLOW_DIR)/final/occ_final.v
	$(MAKE) --no-print-directory scan-core-reset scan-core-reset-case SCAN_CORE_RESET_NETLIST=$(FLOW_DIR)/final/occ_final.v
	$(MAKE) --no-print-directory check-spares check-spares-case
	$(MAKE) --no-print-directory xprop
	$(MAKE) --no-print-directory full-frame full-frame-case
	$(MAKE) --no-print-directory rules rules-mutants
	DEF=$(FLOW_DIR)/final/occ_final.def SETTINGS=flow/config.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	SKEW_INPUT=$(FLOW_DIR)/final/occ_final.def SKEW_SPEF=$(HANDOFF_DIR)/$(BLOCK_CELL).spef openroad -no_init -no_splash -exit scripts/port_skew.tcl
	@if SKEW_BOUND_PS=5 SKEW_INPUT=$(FLOW_DIR)/final/occ_final.def SKEW_SPEF=$(HANDOFF_DIR)/$(BLOCK_CELL).spef openroad -no_init -no_splash -exit scripts/port_skew.tcl > $(FLOW_DIR)/cases/port_skew.log 2>&1; then \
		echo "port skew check passed a 5 ps bound"; exit 1; fi
	@sh scripts/expected.sh $(FLOW_DIR)/cases/port_skew.log '^PORT SKEW FAIL'
	@echo "CASE PASS: port skew check rejects a 5 ps bound"
	klayout -zz -rd mode=check -rd lef=$(HANDOFF_DIR)/$(BLOCK_CELL).lef -rd def=$(FLOW_DIR)/final/occ_final.def \
		-rd tech=$(TECH_LEF) -rd gds=$(HANDOFF_DIR)/$(BLOCK_CELL).gds -r scripts/abstract_notch.py
	@if klayout -zz -rd mode=check -rd lef=$(FLOW_DIR)/final/occ_box.lef -rd def=$(FLOW_DIR)/final/occ_final.def \
		-rd tech=$(TECH_LEF) -rd gds=$(HANDOFF_DIR)/$(BLOCK_CELL).gds -r scripts/abstract_notch.py > $(FLOW_DIR)/cases/abstract.log 2>&1; then \
		echo "abstract check passed an abstract that closes the notch"; exit 1; fi
	@sh scripts/expected.sh $(FLOW_DIR)/cases/abstract.log '^ABSTRACT FAIL' 1
	@echo "CASE PASS: abstract check rejects an abstract that closes the notch"
	sh scripts/timing_target.sh $(HOLD_DIR)/after
	$(MAKE) --no-print-directory sram-clock-case sram-clock-window-case
	@if sh scripts/timing_target.sh tests/cases/timing_target/low_hold > $(FLOW_DIR)/cases/timing_target.log 2>&1; then \
		echo "timing target check passed 3.1 ps of hold"; exit 1; fi
	@sh scripts/expected.sh $(FLOW_DIR)/cases/timing_target.log '^TIMING TARGET FAIL' 1
	@echo "CASE PASS: timing target check rejects 3.1 ps of hold"
	VT_INPUT=$(FLOW_DIR)/final/occ_final.def openroad -no_init -no_splash -exit scripts/vt_counts.tcl
	@mkdir -p $(FLOW_DIR)/cases
	@if VT_INPUT=tests/cases/vt_mix/slvt_heavy.v VT_TOP=vt_mix_case openroad -no_init -no_splash -exit scripts/vt_counts.tcl > $(FLOW_DIR)/cases/vt_mix.log 2>&1; then \
		echo "Vt mix check passed an SLVT-heavy netlist"; exit 1; fi
	@sh scripts/expected.sh $(FLOW_DIR)/cases/vt_mix.log '^VT MIX FAIL'
	@echo "CASE PASS: Vt mix check rejects an SLVT-heavy netlist"
	$(MAKE) --no-print-directory $(BLOCK_CHECKS)

# PROOFS AGAINST THE RELEASES
# The eight-bank RTL against release 1.3's final netlist shows that the
# counter fix in the RTL and the metal-only fix are one function. The proof
# must fail on a copy of the RTL whose counters count in steps of two.
# Release 1.2's final netlist, whose error counters wrap, must fail it too,
# but they differ only at a count of all ones, 2^32 events from a reset, and
# the proof ends there without a verdict: that case stands as a listed miss
# (counter-equivalence-release-1.2). COUNTER_RTL_DIR may name a patched copy
# of rtl/.
COUNTER_RTL_DIR ?= rtl
COUNTER_EQUIV_DIR := $(FLOW_DIR)/counter_equivalence
COUNTER_PROOF = $(BASE_EQUIVALENCE) "COUNTER EQUIVALENCE"

counter-equivalence: release-1.3
	@test "$(BLOCK)" = occ || { echo "counter-equivalence proves the eight-bank block"; exit 1; }
	$(COUNTER_PROOF) $(COUNTER_EQUIV_DIR) $(COUNTER_RTL_DIR) $(R13_ECO)/occ_eco.v $(R13_ECO)/synth/stages $(PLATFORM_DIR) $(THREADS)
	sh tests/cases/base_equivalence_case.sh $(COUNTER_EQUIV_DIR)_steps $(COUNTER_PROOF) $(COUNTER_EQUIV_DIR)_steps \
		$(COUNTER_RTL_DIR) $(R13_ECO)/occ_eco.v $(R13_ECO)/synth/stages $(PLATFORM_DIR) $(THREADS)

counter-equivalence-release-1.2: release-1.3
	sh tests/cases/counter_equivalence_case.sh $(COUNTER_EQUIV_DIR)_case $(COUNTER_PROOF) $(COUNTER_EQUIV_DIR)_case \
		$(COUNTER_RTL_DIR) $(BASE_DIR)/src/build/flow/final/occ_final.v $(R13_ECO)/synth/stages $(PLATFORM_DIR) $(THREADS)

# Release 1.2's synthesis netlist against the RTL of its own commit, and a
# changed copy of that RTL that must fail.
BASE_EQUIV_DIR = $(BASE_DIR)/equivalence
BASE_PROOF = $(BASE_EQUIVALENCE) "RELEASE 1.2 EQUIVALENCE"

release-1.2-equivalence: base-1.2
	$(BASE_PROOF) $(BASE_EQUIV_DIR) $(BASE_COMMIT) $(BASE_DIR)/src/build/synth/occ.v $(BASE_DIR)/src/build/synth/stages $(PLATFORM_DIR) $(THREADS)
	sh tests/cases/base_equivalence_case.sh $(BASE_EQUIV_DIR)_case $(BASE_PROOF) $(BASE_EQUIV_DIR)_case \
		$(BASE_COMMIT) $(BASE_DIR)/src/build/synth/occ.v $(BASE_DIR)/src/build/synth/stages $(PLATFORM_DIR) $(THREADS)

equivalence: place
	$(call hashed,$(EQUIV_DIR)/equivalence.stamp,$(FLOW_DIR)/placed.v $(RTL_FILES) $(EQUIVALENCE_JOB),\
		rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
		$(EQUIVALENCE_JOB) $(EQUIV_DIR) $(FLOW_DIR)/placed.v $(PLATFORM_DIR) $(THREADS) && \
		rm -rf $(EQUIV_DIR)/in/stages && cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages && \
		{ $(REFERENCE) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -5 $(EQUIV_DIR)/reference.log; exit 1; }; } && \
		cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; })
	@grep -o 'Verdict: [A-Z]*[^:]*' $(EQUIV_DIR)/run.log

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def

check-floorplan: place
	DEF=$(FLOW_DIR)/placed.def SETTINGS=flow/config.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must also reject a copy of the placed design with a rotated SRAM
# and a depth pin moved to the south edge.
check-floorplan-case: place
	sh tests/cases/floorplan_rotated_macro.sh $(FLOW_DIR)/placed.def $(FLOW_DIR)/cases

# The check must also reject a copy of the placed design filled past the
# top of the block's utilization band.
check-floorplan-utilization-case: place
	sh tests/cases/floorplan_utilization.sh $(FLOW_DIR)/placed.def $(FLOW_DIR)/cases/utilization

# The placement picture at 0.25 um a pixel, and a small copy for the run records.
picture: place
	PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE=$(FLOW_DIR)/placed.png $(PICTURE) flow/picture.tcl
	convert $(FLOW_DIR)/placed.png -resize 50% -colors 4 -posterize 4 $(FLOW_DIR)/placed_small.png

# The routed layout at 0.25 um a pixel, with its signal wiring.
final-picture: final
	PICTURE_ROUTED=1 PICTURE_DEF=$(FLOW_DIR)/final/occ_final.def PICTURE=$(FLOW_DIR)/final.png $(PICTURE) flow/picture.tcl
	convert $(FLOW_DIR)/final.png -resize 50% $(FLOW_DIR)/final_small.png

# The clock-tree stage must stop when the tree builder is not asked to build
# the SRAM pins' offset.
sram-clock-case: place
	@mkdir -p $(FLOW_DIR)/cases/cts && cp $(FLOW_DIR)/2_place.odb $(FLOW_DIR)/cases/cts/
	@if FLOW_DIR=$(FLOW_DIR)/cases/cts LAYOUT_HOOK= $(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cases/cts/cts.log 2>&1; then \
		echo "the clock-tree stage passed without the SRAM clock offset"; exit 1; fi
	@sh scripts/expected.sh $(FLOW_DIR)/cases/cts/cts.log 'SRAM CLOCK FAIL' 1
	@echo "CASE PASS: the clock-tree stage stops without the SRAM clock offset"

# It must also stop when the SRAM pins come out beyond the top end of the
# block's window, planted by asking the tree builder for 60 ps more.
sram-clock-window-case: place
	@mkdir -p $(FLOW_DIR)/cases/cts_late && cp $(FLOW_DIR)/2_place.odb $(FLOW_DIR)/cases/cts_late/
	@if FLOW_DIR=$(FLOW_DIR)/cases/cts_late CASE_LAYOUT_HOOK=$(LAYOUT_HOOK) LAYOUT_HOOK=tests/cases/sram_clock_late.tcl $(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cases/cts_late/cts.log 2>&1; then \
		echo "the clock-tree stage passed SRAM pins beyond the top end of their window"; exit 1; fi
	@grep -m1 "^SRAM CLOCK CASE" $(FLOW_DIR)/cases/cts_late/cts.log
	@sh scripts/expected.sh $(FLOW_DIR)/cases/cts_late/cts.log 'SRAM CLOCK FAIL at the slow corner' 1
	@echo "CASE PASS: the clock-tree stage stops on SRAM pins beyond the top end of their window"

# The spares of the final layout against the set placed in its base layout,
# and a copy with a moved, a resized and a connected spare that must fail.
SPARES_BASE ?= $(FLOW_DIR)/placed.def
SPARES_USED ?= flow/spares_used.txt
SPARES_CHECK = SPARES_BASE=$(SPARES_BASE) SPARES_USED=$(SPARES_USED) SETTINGS=flow/config.tcl

check-spares: final
	SPARES_DEF=$(FLOW_DIR)/final/occ_final.def $(SPARES_CHECK) openroad -no_init -no_splash -exit scripts/check_spares.tcl > $(FLOW_DIR)/spares.log 2>&1 || { grep -E '^(FAIL|SPARE)' $(FLOW_DIR)/spares.log | head -20; tail -3 $(FLOW_DIR)/spares.log; exit 1; }
	@grep '^SPARES' $(FLOW_DIR)/spares.log | tail -1
	@grep '^SPARE CHECK' $(FLOW_DIR)/spares.log

SPARES_CASE_DEF ?= $(FLOW_DIR)/final/occ_final.def

check-spares-case: final
	$(SPARES_CHECK) sh tests/cases/spare_bad_layout.sh $(SPARES_CASE_DEF) $(dir $(SPARES_CASE_DEF))cases/spares

# The spares over the outline and macros: general clusters red, the status
# group blue.
spare-picture: final
	python3 scripts/spare_picture.py $(FLOW_DIR)/final/occ_final.def $(FLOW_DIR)/spares_small.png

# RELEASES REBUILT FROM THEIR COMMITS
# No routed database is kept in the repository. Release 1.2's final layout,
# the start of every metal-only fix, is built again from its own commit,
# exported from the history, at the thread count that it was released at
# whatever THREADS says, and must give its released digest. Release 1.3's
# change then runs on it with the files of ECO_COMMIT, exported the same way,
# and must give run r22's digest. The tool versions and the sign-off helper
# that the constraints source are checked first.
RELEASES_DIR := build/releases
BASE_RECORD := release/occ_1.2_build.txt
BASE_COMMIT := $(shell sed -n 's/^commit //p' $(BASE_RECORD))
RELEASE_THREADS := $(shell sed -n 's/^threads //p' $(BASE_RECORD))
BASE_DIR := $(RELEASES_DIR)/1.2
BASE_DEF := $(BASE_DIR)/src/build/flow/final/occ_final.def
RELEASE_ENV = env -i PYTHONDONTWRITEBYTECODE=1 PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE"

# $(call digest,name,file,record): the file's digest against the record's first word.
digest = wanted=$$(cut -d' ' -f1 $(3)); found=$$(sha256sum < $(2) | cut -d' ' -f1); \
	if [ "$$found" != "$$wanted" ]; then \
		echo "$(1) FAIL: $(2) has digest $$found, the release has $$wanted; the release can no longer be reproduced, so the next fix starts from a new base release"; exit 1; fi; \
	echo "$(1) PASS: $(2) has the released digest $$(echo $$wanted | cut -c1-8)...$$(echo $$wanted | cut -c57-64)"

release-check:
	@mkdir -p $(RELEASES_DIR)
	@$(TOOL_VERSIONS) > $(RELEASES_DIR)/versions.txt
	@sh scripts/release_check.sh $(BASE_RECORD) $(RELEASE_THREADS) $(RELEASES_DIR)/versions.txt .

base-1.2: release-check
	$(call hashed,$(BASE_DIR)/base.stamp,$(BASE_RECORD) release/occ_1.2_final.sha256 $(RELEASES_DIR)/versions.txt,\
		rm -rf $(BASE_DIR)/src && mkdir -p $(BASE_DIR)/src && \
		git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src && \
		echo "release 1.2: commit $(BASE_COMMIT) at $(RELEASE_THREADS) threads in $(BASE_DIR)/src" && \
		{ ( cd $(BASE_DIR)/src && $(RELEASE_ENV) make final THREADS=$(RELEASE_THREADS) ) > $(BASE_DIR)/build.log 2>&1 || { tail -20 $(BASE_DIR)/build.log; exit 1; }; })
	@grep 'occ_1.2_final.def$$' release/occ_1.2_final.sha256 > $(BASE_DIR)/released.sha256
	@$(call digest,RELEASE 1.2,$(BASE_DEF),$(BASE_DIR)/released.sha256)
	@if [ -f $(FLOW_DIR)/final/occ_final.def ]; then \
		if cmp -s $(FLOW_DIR)/final/occ_final.def $(BASE_DEF); then echo "the eight-bank flow at this commit gives the same DEF"; \
		else echo "the eight-bank flow at this commit gives another DEF than release 1.2"; fi; fi

# The commit whose scripts, constraints and patches make release 1.3.
ECO_COMMIT := 569bb198006b0478280a2779f96af1e8ff93d2bf
R13_DIR := $(RELEASES_DIR)/1.3
R13_ECO := $(R13_DIR)/build/eco
R13_MAKE = cd $(R13_DIR)/src && $(RELEASE_ENV) make --no-print-directory THREADS=$(RELEASE_THREADS) \
	ECO_BASE_SOURCE=$(abspath $(BASE_DEF)) SATURATION_CASE_NETLIST=$(abspath $(BASE_DIR)/src/build/flow/final/occ_final.v)

release-1.3: base-1.2
	@test -n "$(ECO_COMMIT)" || { echo "RELEASE 1.3 FAIL: ECO_COMMIT names no commit"; exit 1; }
	@git cat-file -e $(ECO_COMMIT)^{commit} 2>/dev/null || { echo "RELEASE 1.3 FAIL: missing history: commit $(ECO_COMMIT) is not in this repository; fetch the whole history"; exit 1; }
	$(call hashed,$(R13_DIR)/export.stamp,release/occ_1.3_eco.sha256,\
		rm -rf $(R13_DIR)/src && mkdir -p $(R13_DIR)/src $(R13_DIR)/build && \
		git archive $(ECO_COMMIT) | tar -x -C $(R13_DIR)/src && ln -s ../build $(R13_DIR)/src/build && \
		echo "release 1.3: commit $(ECO_COMMIT) in $(R13_DIR)/src")
	@$(R13_MAKE) eco-local eco-handoff-local
	@$(call digest,RELEASE 1.3,$(R13_ECO)/occ_eco.def,release/occ_1.3_eco.sha256)
	@python3 scripts/release_design.py $(R13_ECO)/design.json $(R13_ECO)/ OCC_TB_BANKS=8 > $(R13_DIR)/design.json

release-1.3-checks: release-1.3
	@$(R13_MAKE) eco-checks-local

# Release 1.3's patches of the model and the RTL are applied only in its
# export, where the model's counter test and the saturation bench run on the
# patched copies.
release-1.3-model: release-1.3
	@$(R13_MAKE) eco-model saturation

# The release check must stop a rebuild on a wrong thread count, a changed
# tool or helper, and a clone without the release commit.
release-cases: release-check
	sh tests/cases/release_check_cases.sh $(BASE_RECORD) $(RELEASES_DIR)/versions.txt $(RELEASES_DIR)/cases

# The derivatives' releases 1.0, the four-bank block (occ4) and the speed
# grade (occ_1200), are each rebuilt from their commit in the same way: the
# release check on its own record, the commit exported and held to the
# commit file for file, that tree's own final layout and views at the
# release's thread count, and the DEF against the released digest. Their
# sign-off and own checks then run on that layout, with the released RTL,
# benches and scripts, so that a change to a shared file of the current
# tree can't move them unseen. The targets are release-ID-export,
# release-ID-tree, release-ID (the layout and views), release-ID-digest,
# release-ID-checks and release-ID-cases, for ID occ4 and occ_1200; the
# variables OCC4_SRC and OCC4_DEF (OCC_1200_SRC, OCC_1200_DEF) name the
# export and its final DEF.
ECO_HANDOFF_REFERENCE = $(R13_ECO)/handoff/rhodolite_occ.lef

# $(call derivative_release,ID,VAR,NAME)
define derivative_release
$(2)_RECORD := release/$(1)_1.0_build.txt
$(2)_COMMIT := $$(shell sed -n 's/^commit //p' release/$(1)_1.0_build.txt)
$(2)_THREADS := $$(shell sed -n 's/^threads //p' release/$(1)_1.0_build.txt)
$(2)_DIR := $(RELEASES_DIR)/$(1)
$(2)_SRC ?= $(RELEASES_DIR)/$(1)/src
$(2)_DEF ?= $(RELEASES_DIR)/$(1)/src/build/$(1)/flow/final/occ_final.def
$(2)_MAKE = cd $(RELEASES_DIR)/$(1)/src && $$(RELEASE_ENV) make --no-print-directory BLOCK=$(1) THREADS=$$($(2)_THREADS)

release-$(1)-export:
	@mkdir -p $(RELEASES_DIR)
	@$$(TOOL_VERSIONS) > $(RELEASES_DIR)/versions.txt
	@sh scripts/release_check.sh $$($(2)_RECORD) $$($(2)_THREADS) $(RELEASES_DIR)/versions.txt .
	$$(call hashed,$$($(2)_DIR)/export.stamp,$$($(2)_RECORD),\
		rm -rf $$($(2)_DIR)/src && mkdir -p $$($(2)_DIR)/src && \
		git archive $$($(2)_COMMIT) | tar -x -C $$($(2)_DIR)/src && \
		echo "$(3): commit $$($(2)_COMMIT) in $$($(2)_DIR)/src")
	@$$(MAKE) --no-print-directory release-$(1)-tree
	@python3 scripts/export_design.py $$($(2)_DIR)/src designs/$(1).json > $$($(2)_DIR)/design.json
	@cmp -s constraints/occ_common.sdc $$($(2)_DIR)/src/constraints/occ_common.sdc || { \
		echo "RELEASE $(2) 1.0 FAIL: the released constraints source constraints/occ_common.sdc from the project root, and this tree's copy differs from the release's"; exit 1; }

release-$(1)-tree:
	@sh scripts/export_check.sh . $$($(2)_COMMIT) $$($(2)_SRC)

release-$(1): release-$(1)-export
	$$(call hashed,$$($(2)_DIR)/build.stamp,$$($(2)_RECORD) release/$(1)_1.0_final.sha256 $(RELEASES_DIR)/versions.txt,\
		echo "$(3): final layout and views at $$($(2)_THREADS) threads" && \
		{ ( $$($(2)_MAKE) final handoff ) > $$($(2)_DIR)/build.log 2>&1 || { tail -20 $$($(2)_DIR)/build.log; exit 1; }; })
	@$$(MAKE) --no-print-directory release-$(1)-digest

release-$(1)-digest:
	@$$(call digest,RELEASE $(2) 1.0,$$($(2)_DEF),release/$(1)_1.0_final.sha256)

# The derivative's own checks as released, with release 1.3, the current
# eight-bank release, as the slot's reference.
release-$(1)-checks: release-$(1) release-1.3
	@$$($(2)_MAKE) own-checks BLOCK_REFERENCE_LEF=$$(abspath $$(ECO_HANDOFF_REFERENCE)) BLOCK_REFERENCE_DEF=$$(abspath $$(R13_ECO)/occ_eco.def)

# The rebuild must stop on a file of the export that differs from the commit
# and on a DEF that is not the released one.
release-$(1)-cases: release-$(1)-export
	sh tests/cases/release_rebuild_cases.sh $(1) $(2) "RELEASE $(2) 1.0" $$($(2)_DIR)/src $$($(2)_DEF) $$($(2)_DIR)/cases
endef

$(eval $(call derivative_release,occ4,OCC4,four-bank release 1.0))
$(eval $(call derivative_release,occ_1200,OCC_1200,speed grade release 1.0))

# The derivatives' releases 1.1 are metal-only changes on their rebuilt
# releases 1.0, each made by the files of its own commit, exported and held
# to it as release 1.0 is, with this tree's metal-only flow for the block.
# The ECO DEF must keep its released digest. The targets are
# release-ID-1.1-export, -tree, release-ID-1.1 (the change and its views),
# -digest, -checks and -cases; OCC4_ECO_SRC and OCC4_ECO_DEF
# (OCC_1200_ECO_...) name the export and its ECO DEF.
#
# $(call derivative_eco,ID,VAR,NAME)
define derivative_eco
$(2)_ECO_RECORD := release/$(1)_1.1_build.txt
$(2)_ECO_COMMIT := $$(shell sed -n 's/^commit //p' release/$(1)_1.1_build.txt 2>/dev/null)
$(2)_ECO_DIR := $(RELEASES_DIR)/$(1)_1.1
$(2)_ECO_SRC ?= $(RELEASES_DIR)/$(1)_1.1/src
$(2)_ECO_DEF ?= $(RELEASES_DIR)/$(1)_1.1/build/$(1)/eco/occ_eco.def
$(2)_ECO_MAKE = cd $(RELEASES_DIR)/$(1)_1.1/src && $$(RELEASE_ENV) make --no-print-directory BLOCK=$(1) THREADS=$$($(2)_THREADS) \
	ECO_BASE_SOURCE=$$(abspath $$($(2)_DEF)) ECO_BASE_RTL=$$(abspath $$($(2)_DIR)/src/rtl/occ_status.sv)

release-$(1)-1.1-export: release-$(1)
	@sh scripts/release_check.sh $$($(2)_ECO_RECORD) $$($(2)_THREADS) $(RELEASES_DIR)/versions.txt .
	$$(call hashed,$$($(2)_ECO_DIR)/export.stamp,$$($(2)_ECO_RECORD),\
		rm -rf $$($(2)_ECO_DIR)/src && mkdir -p $$($(2)_ECO_DIR)/src $$($(2)_ECO_DIR)/build && \
		git archive $$($(2)_ECO_COMMIT) | tar -x -C $$($(2)_ECO_DIR)/src && ln -s ../build $$($(2)_ECO_DIR)/src/build && \
		echo "$(3): commit $$($(2)_ECO_COMMIT) in $$($(2)_ECO_DIR)/src")
	@$$(MAKE) --no-print-directory release-$(1)-1.1-tree
	@python3 scripts/export_design.py $$($(2)_ECO_DIR)/src designs/$(1).json > $$($(2)_ECO_DIR)/design.json
	@cmp -s constraints/occ_common.sdc $$($(2)_ECO_DIR)/src/constraints/occ_common.sdc || { \
		echo "RELEASE $(2) 1.1 FAIL: the released constraints source constraints/occ_common.sdc from the project root, and this tree's copy differs from the release's"; exit 1; }

release-$(1)-1.1-tree:
	@sh scripts/export_check.sh . $$($(2)_ECO_COMMIT) $$($(2)_ECO_SRC)

release-$(1)-1.1: release-$(1)-1.1-export
	@$$($(2)_ECO_MAKE) eco-local eco-handoff-local
	@$$(MAKE) --no-print-directory release-$(1)-1.1-digest

release-$(1)-1.1-digest:
	@$$(call digest,RELEASE $(2) 1.1,$$($(2)_ECO_DEF),release/$(1)_1.1_eco.sha256)

release-$(1)-1.1-checks: release-$(1)-1.1
	@$$($(2)_ECO_MAKE) eco-checks-local

release-$(1)-1.1-cases: release-$(1)-1.1-export
	sh tests/cases/release_rebuild_cases.sh $(1)-1.1 $(2)_ECO "RELEASE $(2) 1.1" $$($(2)_ECO_DIR)/src $$($(2)_ECO_DEF) $$($(2)_ECO_DIR)/cases
endef

$(eval $(call derivative_eco,occ4,OCC4,four-bank release 1.1))
$(eval $(call derivative_eco,occ_1200,OCC_1200,speed grade release 1.1))

# This tree's RTL at four banks against the four-bank release 1.1's ECO
# netlist, and the same RTL with counters in steps of two, which must fail.
# The hints come from release 1.1's own synthesis in its export: with
# release 1.0's, the proof ran out of time with registers left unpaired.
OCC4_ECO_NETLIST = $(OCC4_ECO_DIR)/build/occ4/eco/occ_eco.v
OCC4_STAGES = $(OCC4_ECO_DIR)/build/occ4/synth/stages
OCC4_EQUIV_DIR := $(RELEASES_DIR)/occ4_1.1/equivalence
OCC4_PROOF = env RTL_DEFINES=OCC_BANKS=4 BANK_MACRO=fakeram7_256x256 $(BASE_EQUIVALENCE) "FOUR-BANK EQUIVALENCE"

release-occ4-1.1-equivalence: release-occ4-1.1
	$(OCC4_PROOF) $(OCC4_EQUIV_DIR) rtl $(OCC4_ECO_NETLIST) $(OCC4_STAGES) $(PLATFORM_DIR) $(THREADS)
	sh tests/cases/base_equivalence_case.sh $(OCC4_EQUIV_DIR)_steps $(OCC4_PROOF) $(OCC4_EQUIV_DIR)_steps \
		rtl $(OCC4_ECO_NETLIST) $(OCC4_STAGES) $(PLATFORM_DIR) $(THREADS)

eco: release-1.3
eco-handoff: release-1.3
eco-checks: release-1.3-checks release-cases

# METAL-ONLY CHANGES OF THE DERIVATIVES
# Release 1.3's change lives in its own commit and runs in its export. The
# derivatives' releases 1.1 take the same flow per block (BLOCK=occ4 or
# occ_1200) in exports of their own commits: the base is the block's rebuilt
# release 1.0 layout, the change is this tree's occ_status against the one
# of the base's commit, and the spares are the block's own. The netlist that
# the change is proved against is the block's synthesis of this tree.
ECO_DIR := $(BLOCK_BUILD)/eco
ECO_BASE_DEF := $(ECO_DIR)/base.def
ECO_BASE_SOURCE ?=
ECO_BASE_RTL ?=
ECO_BASE_DIGEST := release/$(BLOCK)_1.0_final.sha256

eco-guard:
	@test "$(BLOCK)" != occ || { echo "release 1.3 runs in its export (make release-1.3); the metal-only flow of this tree is for BLOCK=occ4 or occ_1200"; exit 1; }
	@test -n "$(ECO_BASE_SOURCE)" || { echo "ECO_BASE_SOURCE must name the block's release 1.0 final DEF, as make release-$(BLOCK) rebuilds it"; exit 1; }
	@test -f "$(ECO_BASE_RTL)" || { echo "ECO_BASE_RTL must name occ_status.sv of the block's release 1.0 commit, not '$(ECO_BASE_RTL)'"; exit 1; }

# The release 1.0 layout, shown by its digest to be the released one.
eco-base: eco-guard
	@mkdir -p $(ECO_DIR)
	$(call hashed,$(ECO_DIR)/base.stamp,$(ECO_BASE_SOURCE) $(ECO_BASE_DIGEST),\
		cp $(ECO_BASE_SOURCE) $(ECO_BASE_DEF) && \
		echo "$$(cut -d' ' -f1 $(ECO_BASE_DIGEST))  $(ECO_BASE_DEF)" | sha256sum -c -)
	@sha256sum $(ECO_BASE_DEF)

# The change itself: the registers whose next state differs, the patch on
# spares, the changed nets routed alone and spliced into the released DEF,
# then extraction, timing in every mode and corner, netlist and GDS. The
# router's own faults beside held wiring are left to the check of the
# spliced layout, and a spare whose pin the held wiring shuts in is left
# for the next one, in at most three attempts. A changed net that the check
# finds in a violation is routed again as in the first round, with every
# other net held as it then stands, in at most six repair rounds: routing
# all the changed nets again moves every route and gives new violations. A
# signal net beside it that lies on M1 to M4 alone is routed again with it,
# keeping its pins; a place beside held wiring is kept out.
ECO_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) ECO_DIR=$(ECO_DIR)
ECO_INPUTS = $(ECO_BASE_DEF) $(ECO_BASE_RTL) rtl/occ_status.sv $(NETLIST) $(FLOW_COMMON) flow/eco_compare.tcl flow/eco.tcl \
	flow/eco_route.tcl flow/eco_splice.py flow/eco_check.tcl flow/eco_repair.py flow/eco_final.tcl flow/extract.tcl flow/timing.tcl flow/sram_clock.tcl flow/gds_merge.py

eco-local: eco-base synth
	$(call hashed,$(ECO_DIR)/eco.stamp,$(ECO_INPUTS),\
		rm -rf $(ECO_DIR)/timing && mkdir -p $(ECO_DIR)/timing && \
		ECO_BASE_RTL=$(ECO_BASE_RTL) ECO_PATCHED_RTL=rtl/occ_status.sv ECO_CHANGED=$(ECO_DIR)/changed_registers.txt \
			yosys -q -c flow/eco_compare.tcl > $(ECO_DIR)/compare.log 2>&1 || { tail -5 $(ECO_DIR)/compare.log; exit 1; }; \
		rm -rf $(ECO_DIR)/shut_spares.txt $(ECO_DIR)/keepouts.txt $(ECO_DIR)/repair* $(ECO_DIR)/check_round*.log; \
		for attempt in 1 2 3 4; do \
			test $$attempt -le 3 || { echo "ECO: spares without pin access after 3 attempts"; exit 1; }; \
			$(ECO_ENV) ECO_BASE_DEF=$(ECO_BASE_DEF) ECO_CHANGED=$(ECO_DIR)/changed_registers.txt \
				$(LAYOUT) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }; \
			$(ECO_ENV) ECO_ROUTE_CALLS=3 ECO_PATCHED_DEF=$(ECO_DIR)/1_patched.def $(LAYOUT) flow/eco_route.tcl > $(ECO_DIR)/route.log 2>&1 && break; \
			$(SHUT_SPARES) $(ECO_DIR)/route.log $(ECO_DIR)/shut_spares.txt || { tail -20 $(ECO_DIR)/route.log; exit 1; }; \
		done; \
		ECO_CHECK_SPLICE=1 python3 flow/eco_splice.py $(ECO_BASE_DEF) $(ECO_DIR)/1_patched.def $(ECO_DIR)/2_routed_nets.def \
			$(ECO_DIR)/changed_nets.txt $(ECO_DIR)/grown_nets.txt $(ECO_DIR)/anchors.txt $(ECO_DIR)/whole_nets.txt $(ECO_DIR)/cut_shapes.txt \
			$(ECO_DIR)/released_pins.txt $(ECO_DIR)/route_drc.rpt $(ECO_DIR)/occ_eco.def > $(ECO_DIR)/splice.log || { tail -20 $(ECO_DIR)/splice.log; exit 1; }; \
		for round in 1 2 3 4 5 6 7; do \
			$(ECO_ENV) $(LAYOUT) flow/eco_check.tcl > $(ECO_DIR)/check.log 2>&1 || { tail -20 $(ECO_DIR)/check.log; exit 1; }; \
			python3 flow/eco_repair.py $(ECO_DIR)/check_drc.rpt $(ECO_DIR) $(ECO_DIR)/repair$$round > $(ECO_DIR)/check_round$$round.log && break; \
			test $$round -le 6 || { echo "ECO: rule violations on changed nets after 6 repair rounds"; exit 1; }; \
			repair=$(ECO_DIR)/repair$$round; \
			$(ECO_ENV) ECO_DIR=$$repair ECO_PATCHED_DEF=$$repair/input.def $(LAYOUT) flow/eco_route.tcl > $$repair/route.log 2>&1 || { tail -20 $$repair/route.log; exit 1; }; \
			ECO_CHECK_SPLICE=1 python3 flow/eco_splice.py $$repair/input.def $$repair/input.def $$repair/2_routed_nets.def \
				$$repair/changed_nets.txt $$repair/grown_nets.txt $$repair/anchors.txt $$repair/whole_nets.txt $$repair/cut_shapes.txt \
				$$repair/released_pins.txt $$repair/route_drc.rpt $(ECO_DIR)/occ_eco.def > $$repair/splice.log || { tail -20 $$repair/splice.log; exit 1; }; \
		done; \
		cat /dev/null $(ECO_DIR)/repair*/neighbours.txt | sort -u > $(ECO_DIR)/rerouted_nets.txt; \
		$(ECO_ENV) $(LAYOUT) flow/eco_final.tcl > $(ECO_DIR)/final.log 2>&1 && \
		$(call extract,$(ECO_DIR)/occ_eco.def,$(ECO_DIR)/occ_eco.spef) && \
		$(call timing,$(ECO_DIR)/occ_eco.def,$(ECO_DIR)/occ_eco.spef,$(ECO_DIR)/timing/eco) && \
		klayout -zz -rd def=$(ECO_DIR)/occ_eco.def -rd gds=$(ECO_DIR)/occ_eco.gds -rd platform=$(PLATFORM_DIR) -r flow/gds_merge.py > $(ECO_DIR)/gds.log 2>&1 || { tail -5 $(ECO_DIR)/gds.log; exit 1; })
	@cat $(ECO_DIR)/compare.log | grep '^COMPARE'
	@grep -h '^ECO' $(ECO_DIR)/eco.log | grep -v ': increment'
	@grep -h '^ECO ROUTE [0-9]' $(ECO_DIR)/route.log
	@cat $(ECO_DIR)/splice.log
	@tail -qn1 $(ECO_DIR)/check_round*.log
	@grep -h '^TIMING\|^PORTS\|^SRAM CLOCK PASS\|^SRAM CLOCK FAIL' $(ECO_DIR)/timing/eco_*.log

# Views of the change for chip integration, under the block's cell name.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

eco-handoff-local: eco-local
	@mkdir -p $(ECO_HANDOFF_DIR)
	$(call hashed,$(ECO_HANDOFF_DIR)/handoff.stamp,$(ECO_DIR)/occ_eco.def $(ECO_DIR)/occ_eco.spef $(ECO_DIR)/occ_eco.gds $(FLOW_COMMON) flow/handoff.tcl scripts/abstract_notch.py scripts/rename_cell.py scripts/port_slack.tcl scripts/vt_counts.tcl,\
		for corner in ss ff shift; do \
			HANDOFF_DB=$(ECO_DIR)/occ_eco.def HANDOFF_SPEF=$(ECO_DIR)/occ_eco.spef HANDOFF_BOX=$(ECO_HANDOFF_DIR)/occ_box.lef \
			HANDOFF_CORNER=$$corner HANDOFF_DIR=$(ECO_HANDOFF_DIR) $(ECO_ENV) $(LAYOUT) flow/handoff.tcl > $(ECO_HANDOFF_DIR)/$$corner.log 2>&1 || { tail -20 $(ECO_HANDOFF_DIR)/$$corner.log; exit 1; }; \
		done && \
		klayout -zz -rd mode=shape -rd lef=$(ECO_HANDOFF_DIR)/occ_box.lef -rd def=$(ECO_DIR)/occ_eco.def \
			-rd tech=$(TECH_LEF) -rd out=$(ECO_HANDOFF_DIR)/$(BLOCK_CELL).lef -rd cell=$(BLOCK_CELL) -r scripts/abstract_notch.py && \
		cp $(ECO_DIR)/occ_eco.gds $(ECO_HANDOFF_DIR)/$(BLOCK_CELL).gds && \
		cp $(ECO_DIR)/occ_eco.spef $(ECO_HANDOFF_DIR)/$(BLOCK_CELL).spef && \
		python3 scripts/rename_cell.py $(TOP) $(BLOCK_CELL) \
			$(ECO_HANDOFF_DIR)/$(BLOCK_CELL).gds $(ECO_HANDOFF_DIR)/$(BLOCK_CELL).spef $(ECO_HANDOFF_DIR)/$(BLOCK_CELL).v && \
		VT_INPUT=$(ECO_DIR)/occ_eco.def openroad -no_init -no_splash -exit scripts/vt_counts.tcl > $(ECO_HANDOFF_DIR)/vt_counts.txt 2>&1 || { tail -20 $(ECO_HANDOFF_DIR)/vt_counts.txt; exit 1; } && \
		for corner in slow fast; do \
			PORT_CORNER=$$corner PORT_INPUT=$(ECO_DIR)/occ_eco.def PORT_SPEF=$(ECO_DIR)/occ_eco.spef \
				openroad -no_init -no_splash -exit scripts/port_slack.tcl > $(ECO_HANDOFF_DIR)/port_slack_$$corner.log 2>&1 || { tail -20 $(ECO_HANDOFF_DIR)/port_slack_$$corner.log; exit 1; }; \
		done && \
		grep -h '^PORT SLACK' $(ECO_HANDOFF_DIR)/port_slack_slow.log $(ECO_HANDOFF_DIR)/port_slack_fast.log > $(ECO_HANDOFF_DIR)/port_slack.txt)
	@ls $(ECO_HANDOFF_DIR)

# The project's own checks of the change: the change against the released
# layout, the spares against the used list, scan shift and the saturation
# through the chains on the netlist, port skew and the abstract, each with
# its planted case. The block's release 1.0 netlist still wraps and must
# fail the saturation run.
ECO_COUNTERS = $$(sed -n 's/^set eco_counters {\(.*\)}.*/\1/p' flow/config.tcl)

eco-checks-local: eco-local eco-handoff-local
	@mkdir -p $(ECO_DIR)/cases
	python3 scripts/check_eco.py $(ECO_BASE_DEF) $(ECO_DIR)/occ_eco.def "$(ECO_COUNTERS)" $(ECO_DIR)/rerouted_nets.txt
	sh tests/cases/eco_bad_change.sh $(ECO_DIR)/occ_eco.def $(ECO_DIR)/cases $(ECO_BASE_DEF) "$(ECO_COUNTERS)"
	$(MAKE) --no-print-directory check-spares-eco
	SPARES_BASE=$(ECO_BASE_DEF) SPARES_USED=$(ECO_DIR)/spares_used.txt SETTINGS=flow/config.tcl \
		sh tests/cases/spare_bad_layout.sh $(ECO_DIR)/occ_eco.def $(ECO_DIR)/cases/spares
	$(MAKE) --no-print-directory scan scan-case SCAN_NETLIST=$(ECO_DIR)/occ_eco.v SCAN_DIR=$(ECO_DIR)/scan
	$(MAKE) --no-print-directory saturation-netlist saturation-netlist-eco-case SATURATION_NETLIST=$(ECO_DIR)/occ_eco.v
	$(MAKE) --no-print-directory saturation-netlist-case SATURATION_CASE_NETLIST=$(ECO_BASE_NETLIST)
	SKEW_INPUT=$(ECO_DIR)/occ_eco.def SKEW_SPEF=$(ECO_DIR)/occ_eco.spef openroad -no_init -no_splash -exit scripts/port_skew.tcl
	klayout -zz -rd mode=check -rd lef=$(ECO_HANDOFF_DIR)/$(BLOCK_CELL).lef -rd def=$(ECO_DIR)/occ_eco.def \
		-rd tech=$(TECH_LEF) -rd gds=$(ECO_HANDOFF_DIR)/$(BLOCK_CELL).gds -r scripts/abstract_notch.py
	sh scripts/timing_target.sh $(ECO_DIR)/timing/eco
	VT_INPUT=$(ECO_DIR)/occ_eco.def openroad -no_init -no_splash -exit scripts/vt_counts.tcl
	$(MAKE) --no-print-directory eco-paths eco-picture

# The block's release 1.0 netlist, beside its DEF.
ECO_BASE_NETLIST ?= $(patsubst %.def,%.v,$(ECO_BASE_SOURCE))

check-spares-eco: eco-local
	SPARES_DEF=$(ECO_DIR)/occ_eco.def SPARES_BASE=$(ECO_BASE_DEF) SPARES_USED=$(ECO_DIR)/spares_used.txt SETTINGS=flow/config.tcl \
		openroad -no_init -no_splash -exit scripts/check_spares.tcl > $(ECO_DIR)/spares.log 2>&1 || { grep -E '^(FAIL|SPARE)' $(ECO_DIR)/spares.log | head -20; tail -3 $(ECO_DIR)/spares.log; exit 1; }
	@grep '^SPARES' $(ECO_DIR)/spares.log | tail -1
	@grep '^SPARE CHECK' $(ECO_DIR)/spares.log

# The change over the released layout: new wiring by layer and the spares used.
eco-picture: eco-local
	python3 scripts/eco_picture.py $(ECO_BASE_DEF) $(ECO_DIR)/occ_eco.def $(ECO_DIR)/spares_used.txt $(ECO_DIR)/eco_small.png

# Slack of the paths that the change added, at SS and at FF, in functional mode.
eco-paths: eco-local
	@for corner in slow fast; do \
		PATHS_CORNER=$$corner $(ECO_ENV) $(LAYOUT) scripts/eco_paths.tcl > $(ECO_DIR)/paths_$$corner.log 2>&1 || { tail -20 $(ECO_DIR)/paths_$$corner.log; exit 1; }; \
		grep '^ECO PATH' $(ECO_DIR)/paths_$$corner.log; \
	done

# Hold buffers of the final layout by the pin that each string ends on.
hold-classes: final
	HOLD_INPUT=$(FLOW_DIR)/final/occ_final.def openroad -no_init -no_splash -exit scripts/hold_classes.tcl

# DRC DRAWS ON THE CURRENT LAYOUTS
# Sign-off checks 89 of the die's windows in each run, weighted by signal
# wiring, so windows over the macros come seldom. DRC_LAYOUT names the
# layout: occ_eco, release 1.3, the current eight-bank layout (release 1.2's
# but for the change's 29 windows), occ4, the four-bank release 1.0, or
# occ_1200, the speed grade's release 1.0; or occ4_eco and occ_1200_eco,
# the derivatives' releases 1.1, metal-only changes on those two. Each is
# rebuilt from its commits. The screen starts draws for seeds 1 to
# DRC_SCREEN_SEEDS, stops each once its window clips are written, keeps the
# windows of each seed in signoff/drc/, picks seeds that together reach
# every window that any screened seed reaches, and lists the windows that
# none reaches with their wiring and what lies over them. The full draws of
# the picked seeds, side by side, must each pass and together check every
# reached window. A draw that passed is kept with the digest of the DEF that
# it checked, and is not run again while the DEF keeps that digest.
DRC_LAYOUT ?= occ_eco
ifeq ($(DRC_LAYOUT),occ4)
DRC_CONFIG := signoff/occ4.toml
DRC_LAYOUT_DEF := $(OCC4_DEF)
DRC_REBUILD := release-occ4
else ifeq ($(DRC_LAYOUT),occ_eco)
DRC_CONFIG := $(ECO_SIGNOFF_CONFIG)
DRC_LAYOUT_DEF := $(R13_ECO)/occ_eco.def
DRC_REBUILD := release-1.3
else ifeq ($(DRC_LAYOUT),occ_1200)
DRC_CONFIG := signoff/occ_1200.toml
DRC_LAYOUT_DEF := $(OCC_1200_DEF)
DRC_REBUILD := release-occ_1200
else ifeq ($(DRC_LAYOUT),occ4_eco)
DRC_CONFIG := signoff/occ4_eco.toml
DRC_LAYOUT_DEF := $(OCC4_ECO_DEF)
DRC_REBUILD := release-occ4-1.1
DRC_BASE := occ4
DRC_BASE_DEF := $(OCC4_DEF)
else ifeq ($(DRC_LAYOUT),occ_1200_eco)
DRC_CONFIG := signoff/occ_1200_eco.toml
DRC_LAYOUT_DEF := $(OCC_1200_ECO_DEF)
DRC_REBUILD := release-occ_1200-1.1
DRC_BASE := occ_1200
DRC_BASE_DEF := $(OCC_1200_DEF)
else
$(error DRC_LAYOUT is occ_eco, occ4, occ_1200, occ4_eco or occ_1200_eco, not $(DRC_LAYOUT))
endif
DRC_DIR := build/signoff/$(DRC_LAYOUT)_drc
DRC_RECORD := signoff/drc/$(DRC_LAYOUT)
DRC_SEEDS ?= $(shell grep -v '^\#' $(DRC_RECORD)_seeds.txt 2>/dev/null)
DRC_JOBS ?= 5
DRC_THREADS ?= 3
DRC_SCREEN_SEEDS ?= 100
DRC_SCREEN_JOBS ?= 10
DRC_GEOMETRY := --side 202.5 --grid 21 --notch 121.5 131.49
DRC_VERDICT := $(if $(DRC_BASE),eco-drc-windows,drc-windows)

# The speed grade's layout, built by this tree's flow.
final-occ_1200:
	$(MAKE) --no-print-directory final BLOCK=occ_1200

drc-screen: $(DRC_REBUILD)
	@mkdir -p $(DRC_DIR) signoff/drc
	@rc=0; $(PYTHON_EXE) scripts/drc_screen.py --config $(DRC_CONFIG) --out $(DRC_DIR)/screen $(DRC_GEOMETRY) \
		--seeds 1 $(DRC_SCREEN_SEEDS) --jobs $(DRC_SCREEN_JOBS) --table $(DRC_RECORD)_screen.json \
		--pick $(DRC_RECORD)_seeds.txt --reached $(DRC_RECORD)_reached.txt || rc=1; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/drc_unreached.py --def $(DRC_LAYOUT_DEF) --table $(DRC_RECORD)_screen.json \
		$(DRC_GEOMETRY) > $(DRC_RECORD)_unreached.txt || rc=1; \
	head -1 $(DRC_RECORD)_unreached.txt; exit $$rc

drc-coverage: $(DRC_REBUILD)
	@mkdir -p $(DRC_DIR)
	@test -n "$(DRC_SEEDS)" || { echo "DRC COVERAGE FAIL: $(DRC_RECORD)_seeds.txt names no seed; run make drc-screen"; exit 1; }
	@rc=0; printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_JOBS) -I{} sh scripts/drc_draw.sh $(DRC_CONFIG) $(DRC_DIR) {} $(DRC_THREADS) \
		$(DRC_RECORD)_screen.json $(DRC_RECORD)_draws.txt $(DRC_LAYOUT_DEF) --side 202.5 --grid 21 || rc=1; \
	$(MAKE) --no-print-directory $(DRC_VERDICT) || rc=1; \
	$(MAKE) --no-print-directory drc-record-case || rc=1; exit $$rc

# The record must refuse a draw whose log shows a failed DRC check and one
# whose windows are not the screen's, shown on the first recorded draw.
drc-record-case:
	@seed=$$(awk '$$1 == "seed" { print $$2; exit }' $(DRC_RECORD)_draws.txt 2>/dev/null); \
	test -n "$$seed" && test -d $(DRC_DIR)/seed$$seed/drc || { echo "DRC RECORD CASE FAIL: no recorded draw with its clips in $(DRC_DIR)"; exit 1; }; \
	sh tests/cases/drc_record_cases.sh $(DRC_DIR)/seed$$seed $(DRC_DIR)/seed$$seed.log $(DRC_RECORD)_screen.json $$seed $(DRC_DIR)/cases

# The windows that the recorded draws of this DEF checked, against those that
# the screen reached, with a picture.
drc-windows: $(DRC_REBUILD)
	@mkdir -p $(DRC_DIR)
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_GEOMETRY) --cover $(DRC_RECORD)_reached.txt \
		--records $(DRC_RECORD)_draws.txt --digest $$(sha256sum < $(DRC_LAYOUT_DEF) | cut -d' ' -f1) \
		--picture $(DRC_DIR)/windows.png --def $(DRC_LAYOUT_DEF)

# Release 1.3's windows: every window that its new wiring or its used
# spares touch must be in a draw on its own layout. Sign-off weights its draw
# by the signal wires in a window, so two windows mostly over bank 2 first
# came up at seeds 202 and 204.
ECO_DRC_SEEDS ?= 2 4 5 7 14 202 204

eco-drc-coverage: release-1.3
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/eco_windows.py $(R13_ECO)/base.def $(R13_ECO)/occ_eco.def $(R13_ECO)/spares_used.txt $(R13_DIR)/drc_windows.txt
	@mkdir -p build/signoff
	@printf '%s\n' $(ECO_DRC_SEEDS) | xargs -P $(DRC_JOBS) -I{} sh -c \
		'signoff run $(ECO_SIGNOFF_CONFIG) --only drc --seed {} -j $(DRC_THREADS) --out build/signoff/eco_drc_seed{} > build/signoff/eco_drc_seed{}.log 2>&1 || { tail -3 build/signoff/eco_drc_seed{}.log; exit 1; }'
	@if $(PYTHON_EXE) scripts/drc_windows.py --side 202.5 --grid 21 --notch 121.5 131.49 --cover $(R13_DIR)/drc_windows.txt \
		build/signoff/eco_drc_seed$(firstword $(ECO_DRC_SEEDS))/drc > build/signoff/eco_drc_case.log; then \
		echo "the window check passed one draw"; exit 1; fi
	@sh scripts/expected.sh build/signoff/eco_drc_case.log '^DRC WINDOWS FAIL'
	@echo "CASE PASS: the window check rejects a single draw"
	$(PYTHON_EXE) scripts/drc_windows.py --side 202.5 --grid 21 --notch 121.5 131.49 --cover $(R13_DIR)/drc_windows.txt \
		--picture $(R13_DIR)/drc_windows.png --def $(R13_ECO)/occ_eco.def $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/eco_drc_seed$(seed)/drc)

# The derivatives' releases 1.1 (DRC_LAYOUT occ4_eco or occ_1200_eco). The
# windows that the change's wiring or used spares touch are listed, and the
# release 1.0 and 1.1 GDS files are compared on every layer over each window
# grown by the deck's largest rule distance. Every window of the L must then
# be checked by a passed draw on the 1.1 DEF, or be unchanged and checked by
# a passed draw on the 1.0 DEF, or be reached by no screened seed, with its
# cause. A window that the change touches needs a passed draw on the 1.1 DEF,
# so it must be reached by a seed of the 1.1 screen; where none reaches it,
# make drc-screen is run again with a higher DRC_SCREEN_SEEDS. The table
# ends with the seeds whose draws would check the windows left open, for
# make drc-coverage DRC_SEEDS=... . ECO_DRC_SOURCE is the change's folder
# (base.def, occ_eco.def and .gds, spares_used.txt), and ECO_DRC_SCREEN the
# prefix of the screen's table and unreached list.
ECO_DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
ECO_DRC_SOURCE ?= $(patsubst %/,%,$(dir $(DRC_LAYOUT_DEF)))
ECO_DRC_DIR ?= $(DRC_DIR)/eco
ECO_DRC_SCREEN ?= $(DRC_RECORD)

eco-drc-compare: $(DRC_REBUILD)
	@test -n "$(DRC_BASE)" || { echo "ECO DRC WINDOWS FAIL: DRC_LAYOUT $(DRC_LAYOUT) is not a metal-only change; use occ4_eco or occ_1200_eco"; exit 1; }
	@mkdir -p $(ECO_DRC_DIR)
	@cmp -s $(ECO_DRC_SOURCE)/base.def $(DRC_BASE_DEF) || { echo "ECO DRC WINDOWS FAIL: $(ECO_DRC_SOURCE)/base.def is not the release 1.0 DEF $(DRC_BASE_DEF)"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/eco_windows.py $(ECO_DRC_SOURCE)/base.def $(ECO_DRC_SOURCE)/occ_eco.def \
		$(ECO_DRC_SOURCE)/spares_used.txt $(ECO_DRC_DIR)/change_windows.txt $(DRC_GEOMETRY)
	$(PYTHON_EXE) scripts/layout_compare.py --base $(DRC_BASE_DEF:.def=.gds) --changed $(ECO_DRC_SOURCE)/occ_eco.gds \
		--deck $(ECO_DRC_DECK) $(DRC_GEOMETRY) --change $(ECO_DRC_DIR)/change_windows.txt --out $(ECO_DRC_DIR)/compare.txt

# The comparison must fail on a copy of the 1.0 GDS with one small M3
# rectangle in the window farthest from the change.
eco-drc-compare-case: eco-drc-compare
	sh tests/cases/layout_compare_planted.sh $(DRC_BASE_DEF:.def=.gds) $(ECO_DRC_DIR)/change_windows.txt $(ECO_DRC_DECK) $(ECO_DRC_DIR)/case

eco-drc-windows: eco-drc-compare-case
	@rc=0; digest=$$(sha256sum < $(ECO_DRC_SOURCE)/occ_eco.def | cut -d' ' -f1); \
	$(PYTHON_EXE) scripts/eco_drc_windows.py $(DRC_GEOMETRY) --change $(ECO_DRC_DIR)/change_windows.txt --compare $(ECO_DRC_DIR)/compare.txt \
		--table $(ECO_DRC_SCREEN)_screen.json --unreached $(ECO_DRC_SCREEN)_unreached.txt --records $(DRC_RECORD)_draws.txt --digest $$digest \
		--base-records signoff/drc/$(DRC_BASE)_draws.txt --base-digest $$(sha256sum < $(DRC_BASE_DEF) | cut -d' ' -f1) \
		--out $(ECO_DRC_DIR)/coverage.txt || rc=1; \
	if [ -f $(DRC_RECORD)_draws.txt ]; then \
		$(PYTHON_EXE) scripts/drc_windows.py $(DRC_GEOMETRY) --cover $(ECO_DRC_DIR)/change_windows.txt --records $(DRC_RECORD)_draws.txt \
			--digest $$digest --picture $(ECO_DRC_DIR)/change_windows.png --def $(ECO_DRC_SOURCE)/occ_eco.def || rc=1; \
	else echo "DRC WINDOWS FAIL: no draw on the 1.1 layout is recorded in $(DRC_RECORD)_draws.txt"; rc=1; fi; \
	exit $$rc

# Release 1.2's port paths against release 1.3's, stage by stage, in both
# modes at both corners, and the parasitics of every net that the change did
# not touch, with a planted changed resistor that the comparison must fail.
PORT_TRACE_DIR := $(R13_DIR)/port_trace
PORT_TRACE_RUNS := func_slow func_fast shift_slow shift_fast
BASE_SPEF := $(BASE_DIR)/src/build/flow/final/occ_final.spef

eco-port-trace: release-1.3
	@mkdir -p $(PORT_TRACE_DIR)
	@for run in $(PORT_TRACE_RUNS); do \
		echo base $(R13_ECO)/base.def $(BASE_SPEF) $$run; \
		echo eco $(R13_ECO)/occ_eco.def $(R13_ECO)/occ_eco.spef $$run; \
	done | xargs -P 4 -L 1 sh -c 'run=$$3; THREADS=1 PORT_TRACE_DEF=$$1 PORT_TRACE_SPEF=$$2 PORT_TRACE_MODE=$${run%_*} PORT_TRACE_CORNER=$${run#*_} \
		openroad -no_init -no_splash -exit scripts/port_trace.tcl > $(PORT_TRACE_DIR)/$$0_$$run.log 2>&1 || { tail -5 $(PORT_TRACE_DIR)/$$0_$$run.log; exit 1; }'
	python3 scripts/spef_compare.py $(BASE_SPEF) $(R13_ECO)/occ_eco.spef $(R13_ECO)/changed_nets.txt \
		--base-def $(R13_ECO)/base.def --eco-def $(R13_ECO)/occ_eco.def --details $(PORT_TRACE_DIR)/spef_details.tsv \
		> $(PORT_TRACE_DIR)/spef_compare.txt || { tail -20 $(PORT_TRACE_DIR)/spef_compare.txt; exit 1; }
	python3 scripts/port_trace.py --changed-nets $(R13_ECO)/changed_nets.txt --spef-details $(PORT_TRACE_DIR)/spef_details.tsv \
		$(foreach run,$(PORT_TRACE_RUNS),$(PORT_TRACE_DIR)/base_$(run).log $(PORT_TRACE_DIR)/eco_$(run).log) \
		> $(PORT_TRACE_DIR)/port_trace.txt || { tail -20 $(PORT_TRACE_DIR)/port_trace.txt; exit 1; }
	@awk '/^SUMMARY/,/^$$/' $(PORT_TRACE_DIR)/port_trace.txt
	@grep -E '^(identical|coupling_only|beside_patch|residue|other) |^unexplained|^SPEF COMPARE' $(PORT_TRACE_DIR)/spef_compare.txt
	sh tests/cases/spef_bad_copy.sh $(BASE_SPEF) $(R13_ECO)/occ_eco.spef $(R13_ECO)/changed_nets.txt $(PORT_TRACE_DIR)/case $(R13_ECO)/base.def $(R13_ECO)/occ_eco.def

# Release 1.3 against the speed grade, from the build that make signoff
# leaves: sign-off's figures, the port slacks, the Vt mix and the SRAM clock
# offset (release 1.3 keeps release 1.2's clock tree, so its offset is read
# from that layout's timing).
release-table:
	@python3 scripts/compare_releases.py \
		"release 1.3=build/signoff/occ_eco/report.json,$(R13_ECO)/handoff/port_slack.txt,$(R13_ECO)/handoff/vt_counts.txt,$(BASE_DIR)/src/build/flow/hold/after_func_slow.log,$(BASE_DIR)/src/build/flow/hold/after_func_fast.log" \
		"rhodolite_occ_1200 1.0=build/signoff/occ_1200/report.json,build/occ_1200/handoff/port_slack.txt,build/occ_1200/handoff/vt_counts.txt,build/occ_1200/flow/hold/after_func_slow.log,build/occ_1200/flow/hold/after_func_fast.log"

# THE DERIVATIVE IN ITS SLOT
# The four-bank block must show the eight-bank block's abstract, pins and
# supply straps, but for its cell name and the obstructions over the macros,
# and the comparison must reject a copy with a moved pin. compare-pins holds
# the floorplan's pins and straps to the eight-bank layout before routing.
BLOCK_REFERENCE_LEF ?= build/handoff/rhodolite_occ.lef
BLOCK_REFERENCE_DEF ?= build/flow/final/occ_final.def
COMPARE_BLOCKS = python3 scripts/compare_blocks.py --platform $(PLATFORM_DIR)

compare-pins: floorplan
	$(COMPARE_BLOCKS) --layout-only $(BLOCK_REFERENCE_DEF) $(FLOW_DIR)/1_floorplan.def

compare-blocks: handoff
	$(COMPARE_BLOCKS) $(BLOCK_REFERENCE_LEF) $(BLOCK_REFERENCE_DEF) $(HANDOFF_DIR)/$(BLOCK_CELL).lef $(FLOW_DIR)/final/occ_final.def
	sh tests/cases/block_moved_pin.sh $(PLATFORM_DIR) $(BLOCK_REFERENCE_LEF) $(BLOCK_REFERENCE_DEF) \
		$(HANDOFF_DIR)/$(BLOCK_CELL).lef $(FLOW_DIR)/final/occ_final.def $(FLOW_DIR)/cases/blocks

# The pin table of doc/integration.rst, from the final layout.
pin-table: final
	python3 scripts/pin_table.py $(FLOW_DIR)/final/occ_final.def

ci-flow: place equivalence early check-floorplan check-floorplan-case

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
