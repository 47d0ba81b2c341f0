# SCAN SHIFT SIMULATION
# poppy runs the stitched netlist in four states with the kit's cell models,
# timing checks off. The kit models only the RVT flavour, so the LVT and SLVT
# cells get renamed copies of those models under the build folder.
SCAN_DIR := build/scan
SCAN_NETLIST ?= build/flow/placed.v
SCAN_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_FLAVOURS := R L SL
SCAN_CELLS := $(foreach vt,$(SCAN_FLAVOURS),$(foreach model,$(SCAN_MODELS),$(SCAN_DIR)/cells/$(vt)_$(notdir $(model))))
SCAN_SIM = poppy sim --timescale 1ns/1ps --threads 4 -nospecify --top scan_shift_tb \
	$(addprefix -v ,$(SCAN_CELLS)) tb/fakeram_256x128.sv tb/fakeram_256x64.sv

.PHONY: scan scan-case

$(SCAN_CELLS) &: $(SCAN_MODELS)
	@mkdir -p $(SCAN_DIR)/cells
	@for vt in $(SCAN_FLAVOURS); do for model in $(SCAN_MODELS); do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_DIR)/cells/$${vt}_$$(basename $$model); \
	done; done

scan: $(SCAN_CELLS) $(SCAN_NETLIST)
	$(SCAN_SIM) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/scan.log 2>&1 || { tail -30 $(SCAN_DIR)/scan.log; exit 1; }
	@grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log || { tail -30 $(SCAN_DIR)/scan.log; exit 1; }
	@grep -E '^(core|fabric) chains|^SCAN' $(SCAN_DIR)/scan.log

# The simulation must reject a copy of the netlist with one chain cut.
scan-case: $(SCAN_CELLS) $(SCAN_NETLIST)
	sh tests/cases/scan_broken_chain.sh $(SCAN_NETLIST) $(SCAN_DIR)/broken/netlist.v
	@if $(SCAN_SIM) $(SCAN_DIR)/broken/netlist.v tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/broken/scan.log 2>&1; then \
		echo "scan simulation passed a cut chain"; exit 1; fi
	@grep -q '^FAIL  chain' $(SCAN_DIR)/broken/scan.log || { tail -30 $(SCAN_DIR)/broken/scan.log; exit 1; }
	@grep -E '^FAIL|SCAN FAIL' $(SCAN_DIR)/broken/scan.log | head -5
	@echo "scan simulation rejects a cut chain"
