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
	grep -E '^[0-9]+ banks|^shift [0-9]+ |^frame out' $$log; \
	if [ $$rc -ne 0 ] || ! grep -q '^SCAN ASSERTIONS PASS$$' $$log || grep -qE '^(ERROR|FATAL)' $$log; then \
		grep -m 6 -A 1 --no-group-separator -E '^(ERROR|FATAL)' $$log || tail -20 $$log; \
		echo "SCAN ASSERTIONS FAIL: exit $$rc, $$(grep -cE '^(ERROR|FATAL)' $$log) error lines, bench: $$(grep '^SCAN ASSERTIONS' $$log || echo 'no verdict')"; \
		exit 1; fi
	@echo "SCAN ASSERTIONS PASS"

# Each planted copy of the RTL must fail the run on the design's own
# assertions while the bench's checks pass. scan_assertions_on keeps them on
# through shift. scan_assertions_flag_dropped turns them on again when scan_en
# falls, so one of its failures must come after the end of a shift. Both
# copies run at once, with four threads each.
SCAN_ASSERT_CASES := scan_assertions_on scan_assertions_flag_dropped
SCAN_ASSERT_AFTER_SHIFT := scan_assertions_flag_dropped

# Sorts the poppy assertion lines of a log by the bench's lines around them:
# during a shift, between its "ends at" line and the "resets fell" line that
# the bench prints once the core reset has acted, or elsewhere. Exits 1 when
# none came after a shift.
SCAN_ASSERT_TIMES = awk '/^shift [0-9]+ of / { shift = $$2; window = "during" } \
	/^shift [0-9]+ ends at / { ended = $$5; window = "after" } \
	/^resets fell at / { window = "" } \
	/^ERROR: [^ ]*\/rtl\/[^ ]*\.sv:[0-9]+: / { waiting = 1; next } \
	waiting && /^ *Time: / { waiting = 0; count[window]++; \
		if (window == "after" && count["after"] == 1) first = sprintf("%.0f ps, %.0f ps after shift %d ends", $$2, $$2 - ended, shift) } \
	END { printf "assertion lines: %d during a shift, %d after scan_en fell and before the core reset, %d elsewhere", \
		count["during"], count["after"], count[""]; if (first != "") printf " (first at %s)", first; printf "\n"; exit first == "" }'

scan-assertions-case:
	@for name in $(SCAN_ASSERT_CASES); do \
		test -f tests/faults/$$name.patch || { echo "no planted case: tests/faults/$$name.patch is missing"; exit 1; }; \
		rm -rf $(SCAN_ASSERT_DIR)/$$name && mkdir -p $(SCAN_ASSERT_DIR)/$$name && cp -r rtl $(SCAN_ASSERT_DIR)/$$name/rtl; \
		patch --quiet --no-backup-if-mismatch -d $(SCAN_ASSERT_DIR)/$$name -p1 < tests/faults/$$name.patch || { echo "tests/faults/$$name.patch does not apply to rtl/"; exit 1; }; \
	done
	@for name in $(SCAN_ASSERT_CASES); do \
		( $(call scan_assert_run,$(patsubst rtl/%,$(SCAN_ASSERT_DIR)/$$name/rtl/%,$(RTL_FILES)),$(SCAN_ASSERT_DIR)/$$name/scan_assertions.log); \
		echo $$rc > $(SCAN_ASSERT_DIR)/$$name/exit_code ) & \
	done; wait
	@status=0; for name in $(SCAN_ASSERT_CASES); do \
		log=$(SCAN_ASSERT_DIR)/$$name/scan_assertions.log; rc=$$(cat $(SCAN_ASSERT_DIR)/$$name/exit_code 2>/dev/null || echo none); \
		echo "--- $$name"; \
		if [ ! -f $$log ] || [ "$$rc" = none ]; then echo "the run on $$name left no log or exit code"; status=1; continue; fi; \
		if [ "$$rc" = 0 ] && grep -q '^SCAN ASSERTIONS PASS$$' $$log && ! grep -qE '^(ERROR|FATAL)' $$log; then \
			echo "the scan assertions run passed the planted copy $$name"; status=1; continue; fi; \
		if ! grep -qE '^ERROR: [^ ]*/rtl/[^ ]*\.sv:[0-9]+: ' $$log; then \
			tail -20 $$log; echo "the scan assertions run failed on $$name, but on no assertion of the RTL"; status=1; continue; fi; \
		if ! grep -q '^SCAN ASSERTIONS PASS$$' $$log; then \
			grep -m 6 -E '^ERROR at|^SCAN ASSERTIONS' $$log; echo "the bench's own checks failed on $$name too"; status=1; continue; fi; \
		grep -E '^shift [0-9]+ ends at' $$log; \
		sh scripts/expected.sh $$log '^ERROR: |^ +Time: [0-9]+ +Scope: ' 8 || { status=1; continue; }; \
		times=$$($(SCAN_ASSERT_TIMES) $$log); after=$$?; echo "$$times"; \
		if [ $$after -ne 0 ] && echo " $(SCAN_ASSERT_AFTER_SHIFT) " | grep -q " $$name "; then \
			echo "no assertion of $$name fired after scan_en fell"; status=1; continue; fi; \
		echo "  expected: exit $$rc, $$(grep -cE '^ERROR: ' $$log) assertion lines"; \
		echo "CASE PASS: the scan assertions run rejects $$name"; \
	done; exit $$status
