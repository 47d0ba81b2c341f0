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
	@grep -m 1 'waited past their round after the blanking' $(RATES_DIR)/rows_late.log
	@echo "the rows run rejected the planted late pixel at $(BANKS) banks"
