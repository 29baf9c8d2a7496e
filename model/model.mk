# ----------------------------------------------------------------------------
# model.mk : ordering model checks with rumur
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_LIMIT   := 300
MODEL_BUILD   := build/model

# The message model runs at two ways and again at one way, where FULL occurs.
# The pipeline model runs again with three entries and four updates of one
# key, as when one key is inserted and torn down in turn at full rate.
MODEL_RUNS := ordering_messages ordering_messages_1way ordering_pipeline ordering_pipeline_3entries

# ============================================================================
# Targets
# ============================================================================

.PHONY: model model-tool

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@for run in $(MODEL_RUNS); do \
	  printf '%-28s ' $$run; \
	  grep -E ' states, [0-9]+ rules fired in |No error found|error\(s\) found' $(MODEL_BUILD)/$$run.log | tr '\n' ' '; \
	  echo; \
	done

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found; install the rumur package (apt-get install rumur)" >&2; \
	  exit 1; }

$(MODEL_BUILD)/ordering_messages_1way.m: model/ordering_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  WAYS: *2;/  WAYS:      1;/' $< > $@
	grep -q '^  WAYS:      1;' $@

$(MODEL_BUILD)/ordering_pipeline_3entries.m: model/ordering_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  KEYS: *2;/  KEYS:            1;/' \
	    -e 's/^  ENTRIES: *2;/  ENTRIES:         3;/' \
	    -e 's/^  UPDATES: *3;/  UPDATES:         4;/' $< > $@
	test $$(grep -c '^  \(KEYS: *1\|ENTRIES: *3\|UPDATES: *4\);' $@) -eq 3

$(MODEL_BUILD)/%.c: model/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a counterexample fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@rm -f $@
	timeout $(MODEL_LIMIT) ./$< > $@.part 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s" >&2; fi; \
	  if [ $$status -ne 0 ]; then tail -n 60 $@.part >&2; echo "model: $* failed (exit $$status)" >&2; exit 1; fi
	mv $@.part $@
