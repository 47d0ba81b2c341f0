PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
RTL_FILES ?= $(filter rtl/occ_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# FULL-SIZE FRAMES
# Two 1024-row frames at one depth pixel a round with a 240 Hz frame's
# blanking between them, at the block's target core clock, which also sets
# the 240 Hz frame's budget of cycles. The expected data is written at run time, since
# it runs to 27 MB.
ifeq ($(BLOCK),occ)
FRAME_DIR := build/tb_frame
else
FRAME_DIR := $(SIM_DIR)/frame
endif
FRAME_CASE := $(FRAME_DIR)/case
FRAME_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FRAME_FILES := $(RTL_FILES) $(SRAM_MODELS) tb/occ_frame_tb.sv
FRAME_SIM = poppy sim --timescale 1ns/1ps --threads 4 --top occ_frame_tb $(SIM_DEFINES) -v $(FRAME_CELLS) $(FRAME_FILES) +period_ns=$(CORE_PERIOD_NS)

.PHONY: full-frame full-frame-case full-frame-rounds-case

$(FRAME_CASE)/alpha.hex: model/gen_full_frame.py model/gen_cases.py model/occ_model.py
	@mkdir -p $(FRAME_CASE)
	python3 model/gen_full_frame.py $(FRAME_CASE)

full-frame: $(FRAME_CASE)/alpha.hex
	$(FRAME_SIM) +cases=$(FRAME_CASE) > $(FRAME_DIR)/full_frame.log 2>&1 || { tail -20 $(FRAME_DIR)/full_frame.log; exit 1; }
	@test "$$(tail -n 1 $(FRAME_DIR)/full_frame.log)" = "BENCH PASS" || { tail -20 $(FRAME_DIR)/full_frame.log; exit 1; }
	@grep -E '^(FIGURE|depth_ready|frame time)' $(FRAME_DIR)/full_frame.log
	@tail -n 1 $(FRAME_DIR)/full_frame.log

# The same run must stop on one wrong expected alpha in frame 0, row 100.
FRAME_WRONG := $(FRAME_DIR)/wrong_alpha

full-frame-case: $(FRAME_CASE)/alpha.hex
	@rm -rf $(FRAME_WRONG) && mkdir -p $(FRAME_WRONG)
	cp $(FRAME_CASE)/frames.hex $(FRAME_CASE)/depth.hex $(FRAME_CASE)/overlay.hex $(FRAME_CASE)/counters.hex $(FRAME_CASE)/crossings.hex $(FRAME_WRONG)/
	awk 'NR == 100 * 1024 + 517 { $$0 = ($$0 == "80") ? "81" : "80" } { print }' $(FRAME_CASE)/alpha.hex > $(FRAME_WRONG)/alpha.hex
	@if $(FRAME_SIM) +cases=$(FRAME_WRONG) > $(FRAME_DIR)/wrong_alpha.log 2>&1 && \
		test "$$(tail -n 1 $(FRAME_DIR)/wrong_alpha.log)" = "BENCH PASS"; then \
		echo "full-frame bench passed a wrong expected alpha"; exit 1; fi
	@sh scripts/expected.sh $(FRAME_DIR)/wrong_alpha.log 'alpha of frame 0 row 100 column 516'
	@echo "CASE PASS: full-frame bench rejected the wrong expected alpha"

# At four banks the run must stop on a copy of the case that gives frame 0's
# rows 100 to 109 no six-cycle round, because depth_ready then falls more
# often than the rounds allow.
FRAME_ROUNDS := $(FRAME_DIR)/wrong_rounds

full-frame-rounds-case: $(FRAME_CASE)/alpha.hex
	@test "$(BANKS)" = 4 || { echo "full-frame-rounds-case needs BLOCK=occ4"; exit 1; }
	@rm -rf $(FRAME_ROUNDS) && mkdir -p $(FRAME_ROUNDS)
	cp $(FRAME_CASE)/frames.hex $(FRAME_CASE)/depth.hex $(FRAME_CASE)/overlay.hex $(FRAME_CASE)/counters.hex $(FRAME_CASE)/alpha.hex $(FRAME_ROUNDS)/
	awk 'NR > 100 && NR <= 110 { $$0 = sprintf("%0256d", 0) } { print }' $(FRAME_CASE)/crossings.hex > $(FRAME_ROUNDS)/crossings.hex
	@if $(FRAME_SIM) +cases=$(FRAME_ROUNDS) > $(FRAME_DIR)/wrong_rounds.log 2>&1 && \
		test "$$(tail -n 1 $(FRAME_DIR)/wrong_rounds.log)" = "BENCH PASS"; then \
		echo "full-frame bench passed frames whose rounds it was told wrongly"; exit 1; fi
	@sh scripts/expected.sh $(FRAME_DIR)/wrong_rounds.log 'six-cycle rounds so far allow' 1
	@echo "CASE PASS: full-frame bench rejected depth_ready low past the six-cycle rounds"
