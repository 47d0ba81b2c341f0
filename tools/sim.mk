PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
RTL_FILES ?= $(filter rtl/occ_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# BLOCK SELECTION
# BLOCK=occ4 runs every simulation below on the four-bank derivative: the
# RTL and bench take their defines, the band banks their own model, and the
# results go under build/occ4/tb. The eight-bank commands stay as released,
# but for the bench define.
ifndef BANK_MODEL
include blocks.mk
endif
SIM_DEFINES := $(addprefix +define+,$(RTL_DEFINES) $(TB_DEFINES))
ifeq ($(BLOCK),occ)
SIM_DIR := build/tb
SRAM_MODELS := tb/fakeram_256x128.sv tb/fakeram_256x64.sv
else
SIM_DIR := $(BLOCK_BUILD)/tb
# Checkers also bind into the eight-bank model, which stays out of the tops.
SRAM_MODELS := $(BANK_MODEL) tb/fakeram_256x64.sv -v tb/fakeram_256x128.sv
endif

# FOUR-STATE CHECK OF THE CONTROL OUTPUTS
# poppy starts every register and memory unknown. The clock gate cell comes
# from the kit's model, read as a library so that none of its cells is a top.
XPROP_DIR := $(SIM_DIR)/xprop
XPROP_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_FILES := $(RTL_FILES) $(SRAM_MODELS) tb/occ_xprop_tb.sv

.PHONY: xprop

xprop:
	@mkdir -p $(XPROP_DIR)
	poppy sim --timescale 1ns/1ps --threads 4 --top occ_xprop_tb $(SIM_DEFINES) -v $(XPROP_CELLS) $(XPROP_FILES) \
		> $(XPROP_DIR)/xprop.log 2>&1 || { tail -20 $(XPROP_DIR)/xprop.log; exit 1; }
	@grep -q '^XPROP PASS' $(XPROP_DIR)/xprop.log || { tail -20 $(XPROP_DIR)/xprop.log; exit 1; }
	@tail -1 $(XPROP_DIR)/xprop.log

include tools/rates.mk
include tools/rounds.mk
