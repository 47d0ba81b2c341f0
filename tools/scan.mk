# SCAN SHIFT SIMULATION
# poppy runs the stitched netlist in four states with the kit's cell models,
# timing checks off. The kit models only the RVT flavour, so the LVT and SLVT
# cells get renamed copies of those models under the build folder.
# BLOCK=occ4 runs them on the four-bank netlist, with its band model, and
# writes under build/occ4/tb.
ifeq ($(BLOCK),occ)
SCAN_DIR := build/scan
SCAN_FRAME_DIR := build/scan_frame
SCAN_CORE_RESET_DIR := build/scan_core_reset
SCAN_NETLIST ?= build/flow/placed.v
else
SCAN_DIR := $(SIM_DIR)/scan
SCAN_FRAME_DIR := $(SIM_DIR)/scan_frame
SCAN_CORE_RESET_DIR := $(SIM_DIR)/scan_core_reset
SCAN_NETLIST ?= $(BLOCK_BUILD)/flow/final/occ_final.v
endif
SCAN_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_FLAVOURS := R L SL
SCAN_CELLS := $(foreach vt,$(SCAN_FLAVOURS),$(foreach model,$(SCAN_MODELS),$(SCAN_DIR)/cells/$(vt)_$(notdir $(model))))
SCAN_SIM = poppy sim --timescale 1ns/1ps --threads 4 -nospecify --top scan_shift_tb \
	$(addprefix -v ,$(SCAN_CELLS)) $(SRAM_MODELS)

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
	@sh scripts/expected.sh $(SCAN_DIR)/broken/scan.log '^FAIL|SCAN FAIL' 5
	@echo "CASE PASS: scan simulation rejects a cut chain"

# SCAN SHIFT, THEN A FRAME
# poppy runs occ_tb on the netlist behind a top that first shifts random data
# through every chain. The shift also writes the macros through the clock
# gates' test enable. Both resets then follow, as at power-up, and the helmet
# frame must match the model. poppy exits 0 on BENCH FAIL, so the log decides.
SCAN_FRAME_NETLIST ?= $(BLOCK_BUILD)/flow/final/occ_final.v
SCAN_FRAME_WIDE := $(if $(filter occ,$(BLOCK)),,tests/scan/scan_frame_writes_256.sv)
SCAN_FRAME_SIM = poppy sim --timescale 1ns/1ps --threads 4 -nospecify --top scan_frame_tb $(SIM_DEFINES) \
	$(addprefix -v ,$(SCAN_CELLS)) $(SRAM_MODELS) tb/occ_tb.sv \
	tests/scan/scan_frame_tb.sv $(SCAN_FRAME_WIDE) +test=helmet

.PHONY: scan-frame scan-frame-case

scan-frame: $(SCAN_CELLS) $(SCAN_FRAME_NETLIST)
	@mkdir -p $(SCAN_FRAME_DIR)
	$(SCAN_FRAME_SIM) $(SCAN_FRAME_NETLIST) > $(SCAN_FRAME_DIR)/scan_frame.log 2>&1 || { tail -30 $(SCAN_FRAME_DIR)/scan_frame.log; exit 1; }
	@if ! grep -q '^BENCH PASS$$' $(SCAN_FRAME_DIR)/scan_frame.log || grep -q '^ERROR' $(SCAN_FRAME_DIR)/scan_frame.log; then \
		grep -m 8 -E '^(ERROR|BENCH)' $(SCAN_FRAME_DIR)/scan_frame.log; echo "SCAN FRAME FAIL"; exit 1; fi
	@grep -E '^(scan shift: [0-9]+ cycles|frame|BENCH)' $(SCAN_FRAME_DIR)/scan_frame.log
	@echo "SCAN FRAME PASS $(SCAN_FRAME_NETLIST)"

# The run must reject a copy of the netlist in which bank 2 skips its sweep
# and keeps what the shift wrote.
scan-frame-case: $(SCAN_CELLS) $(SCAN_FRAME_NETLIST)
	sh tests/cases/scan_frame_cut_sweep.sh $(SCAN_FRAME_NETLIST) $(SCAN_FRAME_DIR)/cut/netlist.v 2
	@$(SCAN_FRAME_SIM) $(SCAN_FRAME_DIR)/cut/netlist.v > $(SCAN_FRAME_DIR)/cut/scan_frame.log 2>&1; \
	if grep -q '^BENCH PASS$$' $(SCAN_FRAME_DIR)/cut/scan_frame.log; then \
		echo "the frame passed with bank 2 unswept"; exit 1; fi
	@grep -q 'writes into .*u_bank_2\.' $(SCAN_FRAME_DIR)/cut/scan_frame.log || { tail -30 $(SCAN_FRAME_DIR)/cut/scan_frame.log; exit 1; }
	@grep -q '^ERROR at .*: alpha of helmet frame 0' $(SCAN_FRAME_DIR)/cut/scan_frame.log || { tail -30 $(SCAN_FRAME_DIR)/cut/scan_frame.log; exit 1; }
	@sh scripts/expected.sh $(SCAN_FRAME_DIR)/cut/scan_frame.log '^ERROR at|^BENCH FAIL' 3
	@echo "CASE PASS: scan frame run rejects a bank that skips its sweep"

# SCAN SHIFT, THEN THE CORE RESET ALONE
# poppy runs the netlist behind a top that shifts random data through every
# chain, then asserts core_rst_n alone with hresetn high, lets software rewrite
# and commit, and then asserts both resets. The core reset alone must leave
# the fabric as shifted, and both resets must give the reset state. A module
# bound into the flop cells reads the fabric and core configuration by name.
SCAN_CORE_RESET_NETLIST ?= $(BLOCK_BUILD)/flow/final/occ_final.v
SCAN_CORE_RESET_SEED ?= 14
SCAN_CORE_RESET_SIM = poppy sim --timescale 1ns/1ps --threads 4 -nospecify --top scan_core_reset_tb \
	$(addprefix -v ,$(SCAN_CELLS)) $(SRAM_MODELS) \
	tests/scan/scan_core_reset_tb.sv +seed=$(SCAN_CORE_RESET_SEED)

.PHONY: scan-core-reset scan-core-reset-case

scan-core-reset: $(SCAN_CELLS) $(SCAN_CORE_RESET_NETLIST)
	@mkdir -p $(SCAN_CORE_RESET_DIR)
	$(SCAN_CORE_RESET_SIM) $(SCAN_CORE_RESET_NETLIST) > $(SCAN_CORE_RESET_DIR)/scan_core_reset.log 2>&1 || { tail -30 $(SCAN_CORE_RESET_DIR)/scan_core_reset.log; echo "SCAN CORE RESET FAIL"; exit 1; }
	@if ! grep -q '^BENCH PASS$$' $(SCAN_CORE_RESET_DIR)/scan_core_reset.log || grep -q '^ERROR' $(SCAN_CORE_RESET_DIR)/scan_core_reset.log || \
		! grep -q '^both resets: a commit of GAIN 0x5A reached the core' $(SCAN_CORE_RESET_DIR)/scan_core_reset.log; then \
		grep -m 8 -E '^(ERROR|BENCH)' $(SCAN_CORE_RESET_DIR)/scan_core_reset.log; echo "SCAN CORE RESET FAIL"; exit 1; fi
	@grep -E '^(after shift|core reset alone|firmware commit|both resets):' $(SCAN_CORE_RESET_DIR)/scan_core_reset.log
	@echo "SCAN CORE RESET PASS $(SCAN_CORE_RESET_NETLIST)"

# The run must reject a copy of the netlist in which hresetn does not reset
# the GAIN register.
scan-core-reset-case: $(SCAN_CELLS) $(SCAN_CORE_RESET_NETLIST)
	sh tests/cases/scan_core_reset_cut_gain.sh $(SCAN_CORE_RESET_NETLIST) $(SCAN_CORE_RESET_DIR)/cut/netlist.v
	@$(SCAN_CORE_RESET_SIM) $(SCAN_CORE_RESET_DIR)/cut/netlist.v > $(SCAN_CORE_RESET_DIR)/cut/scan_core_reset.log 2>&1; \
	if grep -q '^BENCH PASS$$' $(SCAN_CORE_RESET_DIR)/cut/scan_core_reset.log; then \
		echo "the run passed a GAIN register without its bus reset"; exit 1; fi
	@grep -q '^ERROR at .*: both resets: register 0x094 reads' $(SCAN_CORE_RESET_DIR)/cut/scan_core_reset.log || { tail -30 $(SCAN_CORE_RESET_DIR)/cut/scan_core_reset.log; exit 1; }
	@sh scripts/expected.sh $(SCAN_CORE_RESET_DIR)/cut/scan_core_reset.log '^ERROR at|^BENCH FAIL' 3
	@echo "CASE PASS: scan core reset run rejects a GAIN register that hresetn does not reset"
