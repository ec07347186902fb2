MODEL_NAMES := cow_protocol bank_pipeline
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_SOURCES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model $(MODEL_LOGS)
model: $(MODEL_LOGS)

# the generated verifier takes no options, so threads and deadlock mode are
# fixed when the C is written
$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a model past the time limit fails like one that finds an error
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -E "No error found|states, " $@
