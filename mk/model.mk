# Reference model and protocol models

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
PYTHON        ?= python3
RUMUR         ?= rumur
CC            ?= cc

MURPHI_MODELS := fill_protocol lookup_pipeline

# Design choices that each model must show to be needed: model, changed
# constant, messages that may end the trace (a dot stands for a space, a
# plus separates messages, since the first error found depends on threads)
MURPHI_COUNTEREXAMPLES := \
	fill_protocol:READY_FREE=2:arbiter.FIFO.overflow \
	fill_protocol:READY_FROM_UPDATED_COUNT=false:arbiter.FIFO.overflow \
	fill_protocol:MEMORY_RESET=false:idle.pipe.has.nothing.in.flight+fill.beat.that.no.outstanding.miss.expects \
	fill_protocol:NEWPIC_WAITS=false:length.beat.with.no.length.miss+fill.completes.a.block.that.is.not.being.filled+no.block.or.length.of.an.old.picture.in.use \
	fill_protocol:CLEAR_LENGTHS=false:no.block.or.length.of.an.old.picture.in.use+block.miss.uses.a.length.of.another.picture \
	lookup_pipeline:ENTRIES=3:no.victim.for.a.miss \
	lookup_pipeline:REPLAY_AFTER_MISS=false:hit.on.a.block.that.was.replaced+block.allocated.twice+no.address.in.two.valid.tags \
	lookup_pipeline:VICTIM_MUST_BE_UNLOCKED=false:locked.block.evicted+read.of.a.block

.PHONY: model model-test model-cases model-counterexamples model-rumur

model: model-rumur $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MURPHI_MODELS)))

model-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: rumur not found; install the Debian package rumur (apt-get install rumur)" >&2; \
	  exit 1; }

# Generate, compile and run one model
$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/murphi/%.m | model-rumur
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the $* verifier"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off $< -o $(MODEL_BUILD)/$*.c
	$(CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -h "cover\|states, " $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model:   /'; \
	if [ $$status -eq 124 ]; then echo "model: $* timed out after $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* FAILED (exit $$status), see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi; \
	echo "model: $* passed in $$elapsed s"; \
	echo "$$elapsed" > $@

# Change each design choice and require the expected counterexample
model-counterexamples: model-rumur
	@mkdir -p $(MODEL_BUILD)/variants
	@failed=0; \
	for item in $(MURPHI_COUNTEREXAMPLES); do \
	  name=$${item%%:*}; rest=$${item#*:}; setting=$${rest%%:*}; pattern=$${rest#*:}; \
	  constant=$${setting%%=*}; value=$${setting#*=}; \
	  variant=$(MODEL_BUILD)/variants/$$name-$$constant; \
	  echo "model: $$name with $$constant = $$value"; \
	  sed "s/^\([[:space:]]*$$constant:\) [^;]*;/\1 $$value;/" $(MODEL_DIR)/murphi/$$name.m > $$variant.m; \
	  if cmp -s $$variant.m $(MODEL_DIR)/murphi/$$name.m; then \
	    echo "model:   constant $$constant not found" >&2; failed=1; continue; fi; \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off $$variant.m -o $$variant.c >/dev/null && \
	  $(CC) -O2 -mcx16 -o $$variant $$variant.c -lpthread || { failed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -qE "$$(echo $$pattern | tr + '|')" $$variant.log; then \
	    echo "model:   counterexample found as expected: $$(grep -A2 'error trace for' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	    echo "model:   $$(grep -c '^Rule' $$variant.log) steps"; \
	  else \
	    echo "model:   expected counterexample missing (exit $$status), see $$variant.log" >&2; failed=1; \
	  fi; \
	done; \
	exit $$failed

model-test:
	cd $(MODEL_DIR) && $(PYTHON) -m pytest -v tests

model-cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py
