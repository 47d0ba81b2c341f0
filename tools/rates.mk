# PLANTED LATE PIXEL
# The rows run must fail when its source holds back one pixel of the last
# frame until one cycle past what the rate rule of the block's bank count
# allows. Pixel 2047 closes row 1, after some 260 six-cycle rounds at four
# banks.
RATES_DIR := $(SIM_DIR)/rates
RATES_SIM = poppy sim --timescale 1ns/1ps --threads 4 --top occ_tb $(SIM_DEFINES) -v $(XPROP_CELLS) \
	$(RTL_FILES) $(SRAM_MODELS) tb/occ_tb.sv
LATE_PIXEL ?= 2047

.PHONY: rows-late-case

rows-late-case:
	@mkdir -p $(RATES_DIR)
	@$(RATES_SIM) +test=rows +plant_late=$(LATE_PIXEL) > $(RATES_DIR)/rows_late.log 2>&1; \
	if grep -q '^BENCH PASS$$' $(RATES_DIR)/rows_late.log; then \
		echo "the rows run passed a planted late pixel"; exit 1; fi
	@grep -q '^rows: the first late pixel is $(LATE_PIXEL)$$' $(RATES_DIR)/rows_late.log || { tail -20 $(RATES_DIR)/rows_late.log; exit 1; }
	@grep -E '^rows: .*(waited past|six-cycle|first late)' $(RATES_DIR)/rows_late.log
	@sh scripts/expected.sh $(RATES_DIR)/rows_late.log 'waited past their round after the blanking' 1
	@echo "CASE PASS: the rows run rejected the planted late pixel at $(BANKS) banks"

# At four banks the rows run must also fail when it is told that frame 1
# has no six-cycle round, because frame 1's last pixel then goes in after
# alpha resumes with no rounds to allow for it.
ROWS_PAUSE := $(RATES_DIR)/rows_pause

.PHONY: rows-pause-case

rows-pause-case:
	@test "$(BANKS)" = 4 || { echo "rows-pause-case needs BLOCK=occ4"; exit 1; }
	@rm -rf $(ROWS_PAUSE) && mkdir -p $(ROWS_PAUSE)/rows
	@cp tests/cases/rows/*.hex $(ROWS_PAUSE)/rows/
	@awk 'NR > 18 && NR <= 37 { $$0 = sprintf("%0256d", 0) } { print }' tests/cases/rows/crossings.hex \
		> $(ROWS_PAUSE)/rows/crossings.hex
	@$(RATES_SIM) +test=rows +cases=$(ROWS_PAUSE) > $(ROWS_PAUSE)/rows.log 2>&1; \
	if grep -q '^BENCH PASS$$' $(ROWS_PAUSE)/rows.log; then \
		echo "the rows run passed frame 1 told without six-cycle rounds"; exit 1; fi
	@sh scripts/expected.sh $(ROWS_PAUSE)/rows.log "^ERROR.*frame 1's input waited for alpha" 1 || { tail -20 $(ROWS_PAUSE)/rows.log; exit 1; }
	@grep -E '^rows: (frame 1|[0-9]+ pixels from the pause)' $(ROWS_PAUSE)/rows.log
	@echo "CASE PASS: the rows run rejected frame 1 told without six-cycle rounds"
