# Checks that every landing runs, in order, with one closing count.
CI_STEPS := ci-model ci-signoff ci-signoff4 ci-signoff1200 ci-flow ci-xprop ci-xprop4 ci-rules ci-rules4 ci-saturation ci-scan-assertions ci-synth-period ci-step-cases

.PHONY: ci $(CI_STEPS)

ci:
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); failed="$$failed $$step"; fi; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Reference model's own tests.
ci-model:
	python3 -m pytest -q model

# Lock, design description, bench, coverage and mutants on the RTL.
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-xprop: xprop

# The four-bank release's bench, coverage and mutants on its exported RTL,
# and the current tree's four-state check and rule runs at four banks.
ci-signoff4: release-occ4-export
	signoff run signoff/occ4.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci4

# The 1.2 GHz speed grade release's bench, coverage and mutants on its
# exported RTL, with its design define.
ci-signoff1200: release-occ_1200-export
	signoff run signoff/occ_1200.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci1200

ci-xprop4:
	$(MAKE) --no-print-directory xprop BLOCK=occ4

ci-rules4:
	$(MAKE) --no-print-directory rules rules-mutants BLOCK=occ4

# Rules on internal registers, on the RTL, and the patches that each must catch.
ci-rules: rules rules-mutants

# The saturating error counters on the RTL of every block, each run with its
# planted wrapping counter. The model's counter rule is tested in ci-model.
SATURATION_BLOCKS := occ occ4 occ_1200

ci-saturation:
	@rc=0; for block in $(SATURATION_BLOCKS); do \
		echo "--- $$block"; \
		$(MAKE) --no-print-directory saturation saturation-case BLOCK=$$block || rc=1; \
	done; exit $$rc

# Scan shift in mid-frame with the RTL's assertions on, then both resets and
# a checked frame, on every block, each run with its planted copy whose
# assertions stay on during shift.
SCAN_ASSERT_BLOCKS := occ occ4 occ_1200

ci-scan-assertions:
	@rc=0; for block in $(SCAN_ASSERT_BLOCKS); do \
		echo "--- $$block"; \
		$(MAKE) --no-print-directory scan-assertions scan-assertions-case BLOCK=$$block || rc=1; \
	done; exit $$rc

# The speed grade's synthesis at its own period, and the same synthesis
# without its period file, which the period check must stop.
ci-synth-period:
	$(MAKE) --no-print-directory synth synth-period-case BLOCK=occ_1200

# The step runner that make signoff reports through, on planted runs with a
# failed step, a listed miss, a step that could not run and a listed miss
# that passed.
ci-step-cases: step-cases
