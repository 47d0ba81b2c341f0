PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
RTL_FILES ?= $(filter rtl/occ_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# RULE CHECKS ON THE RTL
# tb/occ_rules.sv and tb/occ_sram_read_rules.sv bind assertions on internal
# registers into the RTL's modules, so they compile against the RTL only and
# never join the sign-off bench. At four banks the SRAM rules also bind into
# the 256x256 model, and the read data rules into the four-bank engine.
# poppy starts every register unknown and exits 1 on $error or a failed
# assertion. A run passes only with exit 0, BENCH PASS and no ERROR line.
# The speed grade has the eight-bank block's banks and mutants.
ifeq ($(BLOCK),occ)
RULES_DIR   := build/tb_rules
RULES_WIDE  :=
MUTANTS_DIR := tests/mutants
else ifeq ($(BLOCK),occ_1200)
RULES_DIR   := $(SIM_DIR)/rules
RULES_WIDE  :=
MUTANTS_DIR := tests/mutants
else
RULES_DIR   := $(SIM_DIR)/rules
RULES_WIDE  := tb/occ_sram_rules_256.sv tb/occ_sram_read_rules_256.sv
MUTANTS_DIR := tests/mutants_$(BLOCK)
endif
RULES_OUT   ?= $(RULES_DIR)/rules
RULES_RTL   ?= $(RTL_FILES)
RULES_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RULES_BENCH := $(SRAM_MODELS) tb/occ_sram_rules.sv tb/occ_tb.sv tb/occ_rules.sv \
	tb/occ_sram_read_rules.sv $(RULES_WIDE)
RULES_RUNS  := workload core_reset,seed=2

.PHONY: rules rules-mutants

rules:
	@mkdir -p $(RULES_OUT)
	@for run in $(RULES_RUNS); do \
		log=$(RULES_OUT)/$$run.log; \
		poppy sim --timescale 1ns/1ps --threads 4 --top occ_tb $(SIM_DEFINES) -v $(RULES_CELLS) $(RULES_RTL) $(RULES_BENCH) \
			$$(echo "+test=$$run" | sed 's/,/ +/g') > $$log 2>&1; \
		rc=$$?; \
		if [ $$rc -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log || grep -q '^ERROR' $$log; then \
			grep -m 6 -E '^(ERROR|BENCH)|error' $$log; echo "RULES FAIL $$run (exit $$rc)"; exit 1; \
		fi; \
		echo "RULES PASS $$run"; \
	done

# Each patch names on its first line the message that must stop the rules
# run on the patched copy, so a compile error or another check's failure
# does not count.
rules-mutants:
	@ls $(MUTANTS_DIR)/*.patch > /dev/null || exit 1
	@for patch in $(MUTANTS_DIR)/*.patch; do \
		name=$$(basename $$patch .patch); \
		copy=$(RULES_DIR)/mutants/$$name; \
		rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
		patch -s -p1 -d $$copy < $$patch || { echo "RULES MUTANT $$name: the patch does not apply"; exit 1; }; \
		expect=$$(sed -n '1s/^Expect: //p' $$patch); \
		[ -n "$$expect" ] || { echo "RULES MUTANT $$name: no Expect line"; exit 1; }; \
		if $(MAKE) --no-print-directory rules RULES_OUT=$$copy RULES_RTL="$(RTL_FILES:rtl/%=$$copy/rtl/%)" > $$copy/rules.log 2>&1; then \
			echo "RULES MUTANT $$name: survived"; exit 1; \
		fi; \
		log=$$(grep -l -E "^ERROR.*$$expect" $$copy/*.log | head -1); \
		sh scripts/expected.sh "$${log:-$$copy/rules.log}" "^ERROR.*$$expect" 1 \
			|| { tail -5 $$copy/rules.log; echo "RULES MUTANT $$name: failed without \"$$expect\""; exit 1; }; \
		echo "CASE PASS: the rules run catches mutant $$name"; \
	done
