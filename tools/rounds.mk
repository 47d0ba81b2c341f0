# ROUND LENGTHS
# poppy runs occ_rounds_tb on the cases that gen_round_cases.py writes:
# every footprint crossing a word boundary, none crossing, rounds of four
# and six cycles in every order with the bypass, footprints cut at the frame
# and window edges, the sparse and mixed cases of the bank pipeline's
# faults, and the core reset in every cycle of a six-cycle round.
# poppy exits 0 on BENCH FAIL and 1 on an RTL assertion, so both the exit
# status and the log decide.
ROUNDS_DIR := $(SIM_DIR)/rounds
ROUNDS_SIM = poppy sim --timescale 1ns/1ps --threads 4 --top occ_rounds_tb $(SIM_DEFINES) -v $(XPROP_CELLS) \
	$(RTL_FILES) $(SRAM_MODELS) tb/occ_rounds_tb.sv
ROUNDS_RUNS := worst aligned orders edges bypass single groups stale boundary reuse recover core_reset

# $(call rounds_run,test,cases,log): passes on exit 0 and BENCH PASS with no error.
rounds_run = $(ROUNDS_SIM) +test=$(1) +cases=$(2) > $(3) 2>&1 && \
	grep -q '^BENCH PASS$$' $(3) && ! grep -q '^ERROR' $(3)

.PHONY: rounds rounds-cases

rounds:
	@mkdir -p $(ROUNDS_DIR)
	@for run in $(ROUNDS_RUNS); do \
		if $(call rounds_run,$$run,tests/cases,$(ROUNDS_DIR)/$$run.log); then \
			grep -E '^(FIGURE|expected|round lengths|transfer spacing)' $(ROUNDS_DIR)/$$run.log; echo "ROUNDS PASS $$run"; \
		else \
			grep -m 8 -E '^(ERROR|BENCH)|rror' $(ROUNDS_DIR)/$$run.log; echo "ROUNDS FAIL $$run"; exit 1; \
		fi; \
	done

# Each run must fail on a copy of its case that tells one round a row
# wrongly (from row 2 on), or, for the edges, judges the cut footprints on
# their unclipped columns. The core reset run must fail on a wrong alpha in
# the frame after its resets. The rounds count only at four banks.
ROUNDS_PLANTED := $(ROUNDS_DIR)/planted

rounds-cases:
	@rm -rf $(ROUNDS_PLANTED) && mkdir -p $(ROUNDS_PLANTED)
	@if [ "$(BANKS)" = 4 ]; then \
		python3 model/gen_round_cases.py --plant $(ROUNDS_PLANTED) rounds_cross rounds_aligned rounds_orders rounds_edges > $(ROUNDS_PLANTED)/plant.log || exit 1; \
		for run in worst aligned orders edges; do \
			if $(call rounds_run,$$run,$(ROUNDS_PLANTED),$(ROUNDS_PLANTED)/$$run.log); then \
				echo "the $$run run passed planted rounds"; exit 1; fi; \
			sh scripts/expected.sh $(ROUNDS_PLANTED)/$$run.log '^ERROR.*round lengths' 1 || { tail -5 $(ROUNDS_PLANTED)/$$run.log; exit 1; }; \
			echo "CASE PASS: the $$run run rejected its planted rounds"; \
		done; \
		$(MAKE) --no-print-directory rounds-spacing-cases || exit 1; \
	else \
		echo "the planted rounds need BLOCK=occ4"; \
	fi
	@mkdir -p $(ROUNDS_PLANTED)/alpha/rounds_cross
	@cp tests/cases/rounds_cross/*.hex $(ROUNDS_PLANTED)/alpha/rounds_cross/
	@awk 'NR == 24 * 1024 + 5 * 1024 + 301 { $$0 = ($$0 == "80") ? "81" : "80" } { print }' \
		tests/cases/rounds_cross/alpha.hex > $(ROUNDS_PLANTED)/alpha/rounds_cross/alpha.hex
	@if $(call rounds_run,core_reset,$(ROUNDS_PLANTED)/alpha,$(ROUNDS_PLANTED)/core_reset.log); then \
		echo "the core reset run passed a wrong expected alpha"; exit 1; fi
	@sh scripts/expected.sh $(ROUNDS_PLANTED)/core_reset.log '^ERROR.*alpha of rounds_cross frame 1 .* row 5 column 300' 1 || { tail -5 $(ROUNDS_PLANTED)/core_reset.log; exit 1; }
	@echo "CASE PASS: the core_reset run rejected the wrong expected alpha"

# The spacing rules must fail on a case told that none of the recovering
# rows' pixels crosses, where the input loses a round after every second
# crossing, and on the aligned case told that every pixel from row 2 on
# crosses, where the input never misses a round.
ROUNDS_SPACING := $(ROUNDS_PLANTED)/spacing

.PHONY: rounds-spacing-cases

rounds-spacing-cases:
	@rm -rf $(ROUNDS_SPACING) && mkdir -p $(ROUNDS_SPACING)/rounds_recover $(ROUNDS_SPACING)/rounds_aligned
	@cp tests/cases/rounds_recover/*.hex $(ROUNDS_SPACING)/rounds_recover/
	@cp tests/cases/rounds_aligned/*.hex $(ROUNDS_SPACING)/rounds_aligned/
	@awk '{ print sprintf("%0256d", 0) }' tests/cases/rounds_recover/crossings.hex > $(ROUNDS_SPACING)/rounds_recover/crossings.hex
	@awk 'NR > 2 { $$0 = "f"; while (length($$0) < 256) $$0 = $$0 "f" } { print }' \
		tests/cases/rounds_aligned/crossings.hex > $(ROUNDS_SPACING)/rounds_aligned/crossings.hex
	@for run in recover aligned; do \
		if $(call rounds_run,$$run,$(ROUNDS_SPACING),$(ROUNDS_SPACING)/$$run.log); then \
			echo "the $$run run passed a case told its rounds wrongly"; exit 1; fi; \
		sh scripts/expected.sh $(ROUNDS_SPACING)/$$run.log '^ERROR.*transfer spacing' 1 || { tail -5 $(ROUNDS_SPACING)/$$run.log; exit 1; }; \
		echo "CASE PASS: the $$run run rejected the spacing of its planted rounds"; \
	done
