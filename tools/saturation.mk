# SATURATING ERROR COUNTERS
# poppy runs the saturation bench on the RTL of the block that BLOCK selects,
# with its defines and SRAM models and the clock gate cell from the kit's
# model. poppy exits 0 on SATURATION FAIL, so the log decides.
SATURATION_RTL_DIR := $(SIM_DIR)/saturation
SATURATION_SIM = poppy sim --timescale 1ns/1ps --threads 4 --top saturation_tb $(SIM_DEFINES) -v $(XPROP_CELLS)

# $(call saturation_run,rtl files,log)
saturation_run = $(SATURATION_SIM) $(1) $(SRAM_MODELS) tb/saturation_tb.sv > $(2) 2>&1

.PHONY: saturation saturation-case

saturation:
	@mkdir -p $(SATURATION_RTL_DIR)
	@$(call saturation_run,$(RTL_FILES),$(SATURATION_RTL_DIR)/saturation.log) || { tail -30 $(SATURATION_RTL_DIR)/saturation.log; echo "SATURATION FAIL"; exit 1; }
	@if ! grep -q '^SATURATION PASS$$' $(SATURATION_RTL_DIR)/saturation.log || grep -q '^ERROR' $(SATURATION_RTL_DIR)/saturation.log; then \
		grep -m 12 '^ERROR' $(SATURATION_RTL_DIR)/saturation.log; \
		grep '^SATURATION' $(SATURATION_RTL_DIR)/saturation.log || echo "SATURATION FAIL: the run gave no verdict"; exit 1; fi
	@grep -m 1 ' banks, bench define' $(SATURATION_RTL_DIR)/saturation.log
	@grep '^SATURATION' $(SATURATION_RTL_DIR)/saturation.log

# A copy of the RTL in which OVERLAY_FRAMING wraps must fail the bench on
# that counter, and on no other.
SATURATION_CASE_DIR := $(SATURATION_RTL_DIR)/case
SATURATION_CASE_PATCH := tests/faults/overlay_framing_wraps.patch
SATURATION_CASE_LOG := $(SATURATION_CASE_DIR)/saturation.log
SATURATION_OTHERS := FRAMES_IN|FRAMES_OUT|PIXELS_IN|INVALID_PIXELS|RANGE_DROPS|BAND_DROPS|CLIPPED|DEPTH_FRAMING|STALL_CYCLES

saturation-case:
	@rm -rf $(SATURATION_CASE_DIR) && mkdir -p $(SATURATION_CASE_DIR)
	@cp -r rtl $(SATURATION_CASE_DIR)/rtl
	@patch --quiet --no-backup-if-mismatch -d $(SATURATION_CASE_DIR) -p1 < $(SATURATION_CASE_PATCH)
	@$(call saturation_run,$(addprefix $(SATURATION_CASE_DIR)/,$(RTL_FILES)),$(SATURATION_CASE_LOG)) || { tail -30 $(SATURATION_CASE_LOG); echo "the saturation bench did not run on the planted copy"; exit 1; }
	@if grep -q '^SATURATION PASS$$' $(SATURATION_CASE_LOG); then \
		echo "the saturation bench passed OVERLAY_FRAMING wrapping"; exit 1; fi
	@grep -q '^SATURATION FAIL: [0-9]* errors, first: .*OVERLAY_FRAMING' $(SATURATION_CASE_LOG) || { tail -30 $(SATURATION_CASE_LOG); echo "the saturation bench did not fail first on OVERLAY_FRAMING"; exit 1; }
	@if grep '^ERROR' $(SATURATION_CASE_LOG) | grep -qE '$(SATURATION_OTHERS)'; then \
		grep -m 5 '^ERROR' $(SATURATION_CASE_LOG); echo "the run failed on more than OVERLAY_FRAMING"; exit 1; fi
	@sh scripts/expected.sh $(SATURATION_CASE_LOG) '^ERROR' 4
	@sh scripts/expected.sh $(SATURATION_CASE_LOG) '^SATURATION FAIL'
	@echo "CASE PASS: the saturation bench rejects OVERLAY_FRAMING wrapping"

# SATURATING COUNTERS ON A NETLIST
# scan_load.py traces the chains of the netlist. poppy then loads four
# saturating and two wrapping counters near their maximum through the
# chains, reads them back, runs functional cycles and reads the counters
# again, with the kit's cell models as in the scan runs. The saturating
# counters' events are forced at their event registers' outputs, ahead of
# the ECO's gating, and the wrapping counters' at their increment registers.
# BLOCK=occ4 and occ_1200 take their release 1.1 ECO netlist, with their own
# release 1.0 netlist as the wrapping case, and the band model of the block.
ifeq ($(BLOCK),occ)
SATURATION_NETLIST ?= build/eco/final/occ_eco.v
SATURATION_CASE_NETLIST ?= build/releases/1.2/src/build/flow/final/occ_final.v
else
SATURATION_NETLIST ?= $(BLOCK_BUILD)/eco/occ_eco.v
SATURATION_CASE_NETLIST ?= build/releases/$(BLOCK)/src/$(BLOCK_BUILD)/flow/final/occ_final.v
endif
SATURATION_DIR := $(BLOCK_BUILD)/eco/saturation
SATURATION_SCAN_SIM = poppy sim --timescale 1ns/1ps --threads 4 -nospecify --top saturation_scan_tb \
	$(addprefix -v ,$(SCAN_CELLS)) $(BANK_MODEL) $(LINE_MODEL)

# $(call saturation_scan,netlist,folder): the log is folder/saturation_scan.log.
saturation_scan = test -f $(1) || { echo "SATURATION FAIL: no netlist at $(1)"; exit 1; }; \
	mkdir -p $(2) && \
	{ python3 scripts/scan_load.py $(1) $(2) > $(2)/scan_load.log 2>&1 || { tail -5 $(2)/scan_load.log; exit 1; }; } && \
	$(SATURATION_SCAN_SIM) +incdir+$(2) $(1) eco/saturation_scan_tb.sv +map=$(2)/scan_map.txt > $(2)/saturation_scan.log 2>&1

.PHONY: saturation-netlist saturation-netlist-case

saturation-netlist: $(SCAN_CELLS)
	@$(call saturation_scan,$(SATURATION_NETLIST),$(SATURATION_DIR)/netlist) || { tail -30 $(SATURATION_DIR)/netlist/saturation_scan.log; echo "SATURATION FAIL"; exit 1; }
	@if ! grep -q '^SATURATION PASS$$' $(SATURATION_DIR)/netlist/saturation_scan.log || grep -q '^ERROR' $(SATURATION_DIR)/netlist/saturation_scan.log; then \
		grep -m 12 '^ERROR' $(SATURATION_DIR)/netlist/saturation_scan.log; \
		grep '^SATURATION' $(SATURATION_DIR)/netlist/saturation_scan.log || echo "SATURATION FAIL: the run gave no verdict"; exit 1; fi
	@grep -E '^after [0-9]+ functional cycle|^events from all ones|^SATURATION' $(SATURATION_DIR)/netlist/saturation_scan.log
	@echo "SATURATION PASS $(SATURATION_NETLIST)"

# The base of the change still wraps (release 1.2's netlist for the
# eight-bank block, release 1.0's for the derivatives), so the same run must
# fail on it, and fail on the saturating counters only. Every block's base
# gives the same errors, as the counters load and count alike.
saturation-netlist-case: $(SCAN_CELLS)
	@$(call saturation_scan,$(SATURATION_CASE_NETLIST),$(SATURATION_DIR)/case); \
	if grep -q '^SATURATION PASS$$' $(SATURATION_DIR)/case/saturation_scan.log; then \
		echo "the netlist run passed the wrapping counters of $(SATURATION_CASE_NETLIST)"; exit 1; fi
	@grep -q '^ERROR: after 2 functional cycles: DEPTH_FRAMING reads 0x00000000' $(SATURATION_DIR)/case/saturation_scan.log || { tail -30 $(SATURATION_DIR)/case/saturation_scan.log; exit 1; }
	@if grep '^ERROR' $(SATURATION_DIR)/case/saturation_scan.log | grep -qvE 'RANGE_DROPS|BAND_DROPS|DEPTH_FRAMING|OVERLAY_FRAMING'; then \
		grep -m 5 '^ERROR' $(SATURATION_DIR)/case/saturation_scan.log; echo "the run failed on more than the saturating counters"; exit 1; fi
	@sh scripts/expected.sh $(SATURATION_DIR)/case/saturation_scan.log '^ERROR' 6
	@sh scripts/expected.sh $(SATURATION_DIR)/case/saturation_scan.log '^SATURATION FAIL'
	@echo "CASE PASS: the netlist run rejects the wrapping counters of $(SATURATION_CASE_NETLIST)"

# An ECO that left the increment registers on their ungated events would
# still pass single events at the maximum, so the netlist run must fail on a
# copy of the ECO netlist rewired that way.
SATURATION_ECO_CASE_NETLIST ?= $(SATURATION_NETLIST)

.PHONY: saturation-netlist-eco-case

saturation-netlist-eco-case: $(SCAN_CELLS)
	@test -f $(SATURATION_ECO_CASE_NETLIST) || { echo "SATURATION FAIL: no netlist at $(SATURATION_ECO_CASE_NETLIST)"; exit 1; }
	@mkdir -p $(SATURATION_DIR)/eco_case
	@python3 scripts/ungate_increments.py $(SATURATION_ECO_CASE_NETLIST) $(SATURATION_DIR)/eco_case/ungated.v
	@$(call saturation_scan,$(SATURATION_DIR)/eco_case/ungated.v,$(SATURATION_DIR)/eco_case); \
	if grep -q '^SATURATION PASS$$' $(SATURATION_DIR)/eco_case/saturation_scan.log; then \
		echo "the netlist run passed increment registers left on their ungated events"; exit 1; fi
	@grep -q '^ERROR: after 3 functional cycles: BAND_DROPS reads 0x00000000 from 0xfffffffe' $(SATURATION_DIR)/eco_case/saturation_scan.log || { tail -30 $(SATURATION_DIR)/eco_case/saturation_scan.log; exit 1; }
	@if grep '^ERROR' $(SATURATION_DIR)/eco_case/saturation_scan.log | grep -qvE 'RANGE_DROPS|BAND_DROPS|DEPTH_FRAMING|OVERLAY_FRAMING'; then \
		grep -m 5 '^ERROR' $(SATURATION_DIR)/eco_case/saturation_scan.log; echo "the run failed on more than the saturating counters"; exit 1; fi
	@sh scripts/expected.sh $(SATURATION_DIR)/eco_case/saturation_scan.log '^ERROR' 6
	@sh scripts/expected.sh $(SATURATION_DIR)/eco_case/saturation_scan.log '^SATURATION FAIL'
	@echo "CASE PASS: the netlist run rejects an ECO netlist without its gating"
