# Protocol models, run with `make model` outside CI.

MURPHI_SOURCE  ?= model/murphi
MURPHI_BUILD   ?= build/murphi
MURPHI_THREADS ?= 2
MURPHI_LIMIT   ?= 300
MURPHI_MODELS  := bank_pipeline config_commit bank4_pipeline bank4_fifo
RUMUR          ?= rumur

# Unpacked states take more memory and save about 40% of the bank model's run time.
RUMUR_FLAGS    := --deadlock-detection off --pack-state off

# SEEDED FAULTS
# model:switch:value:words of the expected failure, with dots for spaces
MURPHI_SEEDS := \
  bank_pipeline:BYPASS:false:retired.word.differs \
  bank_pipeline:WRITE_CYCLE:0:port.used.twice \
  bank_pipeline:SWEEP:false:retired.word.differs \
  bank_pipeline:RETIRE_CLEAR:false:retired.word.differs \
  bank_pipeline:RETIRE_WAITS_WRITES:false:retire.read.of.a.row.with.a.splat \
  bank_pipeline:RETIRE_NEEDS_STARTED_ROW:true:input.or.retire.can.move \
  bank_pipeline:ADMISSION_CAP:false:input.or.retire.can.move \
  bank_pipeline:ADMISSION_OFFSET:2:old.row.is.not.retired \
  bank_pipeline:LAST_ROW_WAIT:false:more.than.one.frame.behind \
  config_commit:HOLD_REGISTER_RESETS:true:sampled.while.it.changed \
  config_commit:RELOAD_FROM_LOADED:false:core.holds.a.configuration \
  config_commit:RESET_MINIMUM:false:acknowledge.while.the.fabric.is.idle \
  config_commit:SECOND_COMMIT_HELD:false:sampled.while.it.changed \
  config_commit:OUTPUT_CARRIED:false:output.side.of.a.frame \
  bank4_pipeline:BYPASS:false:retired.word.differs \
  bank4_pipeline:FIRST_ORDER:true:merged.word.meets.a.pending.word \
  bank4_pipeline:RETIRE_SLOT_SIX:2:port.used.twice \
  bank4_pipeline:ADVANCE_SIX:false:request.reaches.its.bank.outside.slot.0 \
  bank4_pipeline:CROSS_CLIPPED:false:six-cycle.round.for.a.footprint.row.in.one.word \
  bank4_pipeline:PENDING_VALID:false:retired.word.differs \
  bank4_pipeline:FIFO_IN_DRAIN:false:two.frames.back \
  bank4_pipeline:RETIRE_CLEAR:false:retired.word.differs \
  bank4_fifo:FIFO_CREDIT:false:reaches.a.full.FIFO \
  bank4_fifo:FIFO_PASS:false:refused.without.a.six-cycle.round \
  bank4_fifo:FIFO_DEPTH:5:refused.without.a.six-cycle.round \
  bank4_fifo:ROUND_ALIGNED:false:refused.without.a.six-cycle.round

.PHONY: model model-seeds rumur-present

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.pass)

rumur-present:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m | rumur-present
	@mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that runs past the limit fails like one that finds an error.
$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MURPHI_LIMIT) $< > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	echo "$* took $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -A 3 '^State Space Explored' $(MURPHI_BUILD)/$*.log | tail -n 2; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(MURPHI_LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$*.log; then \
	  grep -m 1 -E 'failed|rror' $(MURPHI_BUILD)/$*.log >&2; echo "$*: FAIL, see $(MURPHI_BUILD)/$*.log" >&2; exit 1; fi
	@touch $@

# Every seeded fault must make its model fail on the named property.
model-seeds: | rumur-present
	@mkdir -p $(MURPHI_BUILD)/seeds
	@failed=0; \
	for seed in $(MURPHI_SEEDS); do \
	  model=$${seed%%:*}; rest=$${seed#*:}; switch=$${rest%%:*}; rest=$${rest#*:}; value=$${rest%%:*}; expect=$${rest#*:}; \
	  name=$(MURPHI_BUILD)/seeds/$$model.$$switch; \
	  sed -E "s/^(  $$switch:) [^;]*;/\1 $$value;/" $(MURPHI_SOURCE)/$$model.m > $$name.m; \
	  if cmp -s $$name.m $(MURPHI_SOURCE)/$$model.m; then echo "$$model $$switch: switch not found" >&2; failed=1; continue; fi; \
	  $(RUMUR) --quiet --threads $(MURPHI_THREADS) $(RUMUR_FLAGS) --output $$name.c $$name.m && \
	  cc -O2 -mcx16 -o $$name.verifier $$name.c -lpthread || { failed=1; continue; }; \
	  timeout $(MURPHI_LIMIT) $$name.verifier > $$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q -E "$$expect" $$name.log; then \
	    echo "$$model $$switch=$$value: fails as expected ($$(grep -m 1 -o -E "$$expect[^\"]*" $$name.log))"; \
	  else \
	    echo "$$model $$switch=$$value: did not fail on $$expect (exit $$status)" >&2; failed=1; \
	  fi; \
	done; \
	exit $$failed
