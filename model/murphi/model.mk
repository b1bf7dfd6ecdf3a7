# Protocol models, checked with rumur

MODEL_DIR := build/model/murphi
MODEL_NAMES := memport pipeline pipeline_stream
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_NAMES:%=$(MODEL_DIR)/%.log): model/murphi/model.mk

# The stream configuration is the pipeline model with a front that writes one bank,
# and enough credits to write it in every cycle.
$(MODEL_DIR)/pipeline_stream.m: model/murphi/pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  STREAM: false;/  STREAM: true;/' -e 's/^  CREDITS: 3;/  CREDITS: 12;/' $< > $@.new
	grep -q '^  STREAM: true;' $@.new
	grep -q '^  CREDITS: 12;' $@.new
	mv $@.new $@

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

RUMUR_FLAGS = --threads $(MODEL_THREADS) --pack-state off --set-capacity $(MODEL_SET_BYTES)
MODEL_SET_BYTES := 8388608
$(MODEL_DIR)/pipeline.c: MODEL_SET_BYTES := 1073741824

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The checker exits 0 even when its start state breaks an invariant, so the log must
# also say that no error was found.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.checker
	timeout $(MODEL_TIMEOUT) $< > $@.run
	grep -q 'No error found' $@.run
	grep 'states,' $@.run
	mv $@.run $@
