# Protocol models, checked with rumur

MODEL_DIR := build/model/murphi
MODEL_NAMES := memport pipeline pipeline_bank
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_NAMES:%=$(MODEL_DIR)/%.log): model/murphi/model.mk

# The one-bank configuration has a free front, the small-queue depth and more credits
# than its loop holds, so it also checks the drain bound of the age hold.
$(MODEL_DIR)/pipeline_bank.m: model/murphi/pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  BANKS: 2;/  BANKS: 1;/' -e 's/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 4;/' \
	    -e 's/^  CREDITS: 2;/  CREDITS: 8;/' -e 's/^  DRAIN: false;/  DRAIN: true;/' $< > $@.new
	test $$(grep -c -e '^  BANKS: 1;' -e '^  QUEUE_DEPTH: 4;' -e '^  CREDITS: 8;' -e '^  DRAIN: true;' $@.new) = 4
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

# Broken copies of the one-bank configuration behind the bench cases of the projected
# count. Each must stop on its own error. One thread gives the shortest trace.
BROKEN_NAMES := p13 p13b p14 p15 p15b p15c
PROJECTION_CHECK := -e '/queue count differs from its projection/d'
WRITTEN_BANK := -e '/projected_sum := projected/s/(pop_bit\[b\] ? 1 : 0);$$/(projected[b] > 0 \& credits[b] > 0 ? 1 : 0);/'
POP_LATE := -e 's/pop\[b\] := pipe\[SELECT\]\.pop\[b\];/pop[b] := pipe[SELECT + 1].pop[b];/' \
            -e 's/^  Stage: 1\.\.SELECT;/  Stage: 1..SELECT + 1;/'
p13_EDIT := $(WRITTEN_BANK)
p13_ERROR := queue count differs from its projection
p13b_EDIT := $(WRITTEN_BANK) $(PROJECTION_CHECK)
p13b_ERROR := collided word written into a full queue
p14_EDIT := -e '/projected_sum := projected/s/(pop_bit\[b\] ? 1 : 0);$$/(!first_word(burst, b) \& credits[b] > 0 ? 1 : 0);/'
p14_ERROR := projected count below zero
p15_EDIT := -e 's/pop\[b\] := pipe\[SELECT\]\.pop\[b\];/pop[b] := pipe[SELECT - 1].pop[b];/'
p15_ERROR := pop and fixed-path word in one write slot
p15b_EDIT := $(POP_LATE)
p15b_ERROR := queue count differs from its projection
p15c_EDIT := $(POP_LATE) $(PROJECTION_CHECK)
p15c_ERROR := pop and fixed-path word in one write slot

.PHONY: model-broken
model-broken: $(BROKEN_NAMES:%=$(MODEL_DIR)/broken_%.log)

$(MODEL_DIR)/broken_%.m: $(MODEL_DIR)/pipeline_bank.m model/murphi/model.mk
	sed $($*_EDIT) $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(MODEL_DIR)/broken_%.c: MODEL_THREADS := 1

$(MODEL_DIR)/broken_%.log: $(MODEL_DIR)/broken_%.checker
	timeout $(MODEL_TIMEOUT) $< > $@.run || true
	grep -q '$($*_ERROR)' $@.run
	grep 'states,' $@.run
	mv $@.run $@
