# SATURATING COUNTERS OF RELEASE 1.3
# poppy runs the saturation bench on the patched copy of the RTL that
# eco-rtl makes, with the clock gate cell from the kit's model. poppy exits
# 0 on SATURATION FAIL, so the log decides.
SATURATION_DIR := build/eco/saturation
SATURATION_SIM = poppy sim --timescale 1ns/1ps --threads 4 --top saturation_tb -v $(XPROP_CELLS)

.PHONY: saturation

saturation: eco-rtl
	@mkdir -p $(SATURATION_DIR)
	@$(SATURATION_SIM) $(ECO_RTL_FILES) tb/fakeram_256x128.sv tb/fakeram_256x64.sv eco/saturation_tb.sv \
		> $(SATURATION_DIR)/saturation.log 2>&1 || { tail -30 $(SATURATION_DIR)/saturation.log; echo "SATURATION FAIL"; exit 1; }
	@if ! grep -q '^SATURATION PASS$$' $(SATURATION_DIR)/saturation.log || grep -q '^ERROR' $(SATURATION_DIR)/saturation.log; then \
		grep -m 12 '^ERROR' $(SATURATION_DIR)/saturation.log; \
		grep '^SATURATION' $(SATURATION_DIR)/saturation.log || echo "SATURATION FAIL: the run gave no verdict"; exit 1; fi
	@grep '^SATURATION' $(SATURATION_DIR)/saturation.log

# SATURATING COUNTERS ON A NETLIST
# scan_load.py traces the chains of the netlist. poppy then loads four
# saturating and two wrapping counters near their maximum through the
# chains, reads them back, runs functional cycles and reads the counters
# again, with the kit's cell models as in the scan runs. The saturating
# counters' events are forced at their event registers' outputs, ahead of
# the ECO's gating, and the wrapping counters' at their increment registers.
SATURATION_NETLIST ?= build/eco/final/occ_eco.v
SATURATION_CASE_NETLIST ?= build/flow/final/occ_final.v
SATURATION_SCAN_SIM = poppy sim --timescale 1ns/1ps --threads 4 -nospecify --top saturation_scan_tb \
	$(addprefix -v ,$(SCAN_CELLS)) tb/fakeram_256x128.sv tb/fakeram_256x64.sv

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

# Release 1.2's netlist still wraps, so the same run must fail on it, and
# fail on the saturating counters only.
saturation-netlist-case: $(SCAN_CELLS)
	@$(call saturation_scan,$(SATURATION_CASE_NETLIST),$(SATURATION_DIR)/case); \
	if grep -q '^SATURATION PASS$$' $(SATURATION_DIR)/case/saturation_scan.log; then \
		echo "the netlist run passed release 1.2's wrapping counters"; exit 1; fi
	@grep -q '^ERROR: after 2 functional cycles: DEPTH_FRAMING reads 0x00000000' $(SATURATION_DIR)/case/saturation_scan.log || { tail -30 $(SATURATION_DIR)/case/saturation_scan.log; exit 1; }
	@if grep '^ERROR' $(SATURATION_DIR)/case/saturation_scan.log | grep -qvE 'RANGE_DROPS|BAND_DROPS|DEPTH_FRAMING|OVERLAY_FRAMING'; then \
		grep -m 5 '^ERROR' $(SATURATION_DIR)/case/saturation_scan.log; echo "the run failed on more than the saturating counters"; exit 1; fi
	@grep -m 6 '^ERROR' $(SATURATION_DIR)/case/saturation_scan.log
	@grep '^SATURATION FAIL' $(SATURATION_DIR)/case/saturation_scan.log
	@echo "the netlist run rejects release 1.2's wrapping counters"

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
	@grep -m 6 '^ERROR' $(SATURATION_DIR)/eco_case/saturation_scan.log
	@grep '^SATURATION FAIL' $(SATURATION_DIR)/eco_case/saturation_scan.log
	@echo "the netlist run rejects an ECO netlist without its gating"
