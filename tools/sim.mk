PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
RTL_FILES ?= $(filter rtl/occ_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# FOUR-STATE CHECK OF THE CONTROL OUTPUTS
# poppy starts every register and memory unknown. The clock gate cell comes
# from the kit's model, read as a library so that none of its cells is a top.
XPROP_DIR := build/tb/xprop
XPROP_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_FILES := $(RTL_FILES) tb/fakeram_256x128.sv tb/fakeram_256x64.sv tb/occ_xprop_tb.sv

.PHONY: xprop

xprop:
	@mkdir -p $(XPROP_DIR)
	poppy sim --timescale 1ns/1ps --threads 4 --top occ_xprop_tb -v $(XPROP_CELLS) $(XPROP_FILES) \
		> $(XPROP_DIR)/xprop.log 2>&1 || { tail -20 $(XPROP_DIR)/xprop.log; exit 1; }
	@grep -q '^XPROP PASS' $(XPROP_DIR)/xprop.log || { tail -20 $(XPROP_DIR)/xprop.log; exit 1; }
	@tail -1 $(XPROP_DIR)/xprop.log
