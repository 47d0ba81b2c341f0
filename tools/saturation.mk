# SATURATING COUNTERS OF RELEASE 1.3
# poppy runs the saturation bench on the patched copy of the RTL that
# eco-rtl makes, with the clock gate cell from the kit's model. poppy exits
# 0 on SATURATION FAIL, so the log decides.
SATURATION_DIR := build/eco/saturation
SATURATION_SIM = poppy sim --timescale 1ns/1ps --threads 4 --top saturation_tb -v $(XPROP_CELLS)

.PHONY: saturation

saturation: eco-rtl
	@mkdir -p $(SATURATION_DIR)
	$(SATURATION_SIM) $(ECO_RTL_FILES) tb/fakeram_256x128.sv tb/fakeram_256x64.sv eco/saturation_tb.sv \
		> $(SATURATION_DIR)/saturation.log 2>&1 || { tail -30 $(SATURATION_DIR)/saturation.log; echo "SATURATION FAIL"; exit 1; }
	@if ! grep -q '^SATURATION PASS$$' $(SATURATION_DIR)/saturation.log || grep -q '^ERROR' $(SATURATION_DIR)/saturation.log; then \
		grep -m 12 '^ERROR' $(SATURATION_DIR)/saturation.log; \
		grep '^SATURATION' $(SATURATION_DIR)/saturation.log || echo "SATURATION FAIL: the run gave no verdict"; exit 1; fi
	@grep '^SATURATION' $(SATURATION_DIR)/saturation.log
