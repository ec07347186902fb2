MODEL_NAMES := cow_protocol cow_protocol_wait bank_pipeline bank_pipeline_split
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_SOURCES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model $(MODEL_LOGS)
model: $(MODEL_LOGS)

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# the CoW protocol with room for two locks a bank, so that a second lock
# request on one extent parks in the bank instead of being refused
$(MODEL_BUILD)/cow_protocol_wait.m: model/cow_protocol.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  LOCK_LIMIT: 1;/  LOCK_LIMIT: 2;/' $< > $@
	grep -q '^  LOCK_LIMIT: 2;' $@

# the bank pipeline with a count line for each extent, and two writers
$(MODEL_BUILD)/bank_pipeline_split.m: model/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  SHARED_COUNT_LINE: 1;/  SHARED_COUNT_LINE: 0;/' -e 's/^  WRITERS: 3;/  WRITERS: 2;/' $< > $@
	grep -q '^  SHARED_COUNT_LINE: 0;' $@
	grep -q '^  WRITERS: 2;' $@

# the generated verifier takes no options, so threads and deadlock mode are
# fixed when the C is written
$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a model past the time limit fails like one that finds an error
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -E "No error found|states, " $@
