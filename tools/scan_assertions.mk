# SCAN SHIFT WITH THE ASSERTIONS ON
# poppy runs the scan assertions bench on the RTL of the block that BLOCK
# selects, with its defines, SRAM models and core period, and the clock gate
# cell from the kit's model. SCAN_ASSERT_RTL_DIR points the run at a copy of
# the RTL. poppy exits 1 on a failed assertion or $error, but the bench's
# own failures can end with exit 0, so a run passes only with exit 0,
# SCAN ASSERTIONS PASS and no ERROR or FATAL line in its log.
SCAN_ASSERT_RTL_DIR ?= rtl
SCAN_ASSERT_DIR ?= $(SIM_DIR)/scan_assertions
SCAN_ASSERT_LOG = $(SCAN_ASSERT_DIR)/scan_assertions.log
SCAN_ASSERT_FILES = $(filter %/occ_pkg.sv,$(wildcard $(SCAN_ASSERT_RTL_DIR)/*.sv)) \
	$(filter-out %/occ_pkg.sv,$(sort $(wildcard $(SCAN_ASSERT_RTL_DIR)/*.sv)))
SCAN_ASSERT_SIM = poppy sim --timescale 1ns/1ps --threads 4 --top scan_assertions_tb $(SIM_DEFINES) -v $(XPROP_CELLS)

# $(call scan_assert_run,rtl files,log): leaves the simulator's exit code in rc.
scan_assert_run = $(SCAN_ASSERT_SIM) $(1) $(SRAM_MODELS) tb/scan_assertions_tb.sv +core_period_ns=$(CORE_PERIOD_NS) \
	> $(2) 2>&1; rc=$$?

.PHONY: scan-assertions scan-assertions-case

scan-assertions:
	@test -n "$(strip $(SCAN_ASSERT_FILES))" || { echo "SCAN ASSERTIONS FAIL: no RTL in $(SCAN_ASSERT_RTL_DIR)"; exit 1; }
	@mkdir -p $(SCAN_ASSERT_DIR)
	@log=$(SCAN_ASSERT_LOG); \
	$(call scan_assert_run,$(SCAN_ASSERT_FILES),$(SCAN_ASSERT_LOG)); \
	grep -E '^[0-9]+ banks|^shift at|^frame out' $$log; \
	if [ $$rc -ne 0 ] || ! grep -q '^SCAN ASSERTIONS PASS$$' $$log || grep -qE '^(ERROR|FATAL)' $$log; then \
		grep -m 6 -A 1 --no-group-separator -E '^(ERROR|FATAL)' $$log || tail -20 $$log; \
		echo "SCAN ASSERTIONS FAIL: exit $$rc, $$(grep -cE '^(ERROR|FATAL)' $$log) error lines, bench: $$(grep '^SCAN ASSERTIONS' $$log || echo 'no verdict')"; \
		exit 1; fi
	@echo "SCAN ASSERTIONS PASS"

# A copy of the RTL with the assertions on again during shift must fail the
# run on the design's own assertions, while the bench's checks pass.
SCAN_ASSERT_CASE_DIR := $(SCAN_ASSERT_DIR)/case
SCAN_ASSERT_CASE_PATCH := tests/faults/scan_assertions_on.patch
SCAN_ASSERT_CASE_LOG = $(SCAN_ASSERT_CASE_DIR)/scan_assertions.log

scan-assertions-case:
	@test -f $(SCAN_ASSERT_CASE_PATCH) || { echo "no planted case: $(SCAN_ASSERT_CASE_PATCH) is missing"; exit 1; }
	@rm -rf $(SCAN_ASSERT_CASE_DIR) && mkdir -p $(SCAN_ASSERT_CASE_DIR)
	@cp -r rtl $(SCAN_ASSERT_CASE_DIR)/rtl
	@patch --quiet --no-backup-if-mismatch -d $(SCAN_ASSERT_CASE_DIR) -p1 < $(SCAN_ASSERT_CASE_PATCH) || { echo "$(SCAN_ASSERT_CASE_PATCH) does not apply to rtl/"; exit 1; }
	@log=$(SCAN_ASSERT_CASE_LOG); \
	$(call scan_assert_run,$(patsubst rtl/%,$(SCAN_ASSERT_CASE_DIR)/rtl/%,$(RTL_FILES)),$(SCAN_ASSERT_CASE_LOG)); \
	if [ $$rc -eq 0 ] && grep -q '^SCAN ASSERTIONS PASS$$' $$log && ! grep -qE '^(ERROR|FATAL)' $$log; then \
		echo "the scan assertions run passed the RTL with its assertions on during shift"; exit 1; fi; \
	if ! grep -qE '^ERROR: [^ ]*/rtl/[^ ]*\.sv:[0-9]+: ' $$log; then \
		tail -20 $$log; echo "the scan assertions run failed on the planted copy, but on no assertion of the RTL"; exit 1; fi; \
	if ! grep -q '^SCAN ASSERTIONS PASS$$' $$log; then \
		grep -m 6 -E '^ERROR at|^SCAN ASSERTIONS' $$log; echo "the bench's own checks failed on the planted copy too"; exit 1; fi; \
	grep -m 4 -A 1 --no-group-separator -E '^ERROR: ' $$log; \
	echo "SCAN ASSERTIONS FAIL: exit $$rc, $$(grep -cE '^ERROR: ' $$log) assertion lines"; \
	echo "the scan assertions run rejects the RTL with its assertions on during shift"
