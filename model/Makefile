BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300
CFLAGS = -O2 -mcx16

checks = messages_one_context messages_two_contexts pipeline
verifiers = $(checks:%=$(BUILD)/%)

.PHONY: model
model: $(checks:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/messages_one_context.m: reorder_messages.m | $(BUILD)
	cp $< $@

# the second size trades the fourth chunk and slot for a second context
$(BUILD)/messages_two_contexts.m: reorder_messages.m | $(BUILD)
	sed -e 's/^  CONTEXTS: 1;/  CONTEXTS: 2;/' -e 's/^  SLOTS: 4;/  SLOTS: 3;/' -e 's/^  CHUNKS: 4;/  CHUNKS: 3;/' $< > $@.part
	grep -q '^  CONTEXTS: 2;' $@.part
	grep -q '^  SLOTS: 3;' $@.part
	grep -q '^  CHUNKS: 3;' $@.part
	mv $@.part $@

$(BUILD)/pipeline.m: reorder_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(verifiers): %: %.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run that stops at the limit has not finished, so it fails
$(BUILD)/%.log: $(BUILD)/%
	/usr/bin/time -f '%e s' -o $@.time timeout $(LIMIT) $< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	cat $@.time >> $@.part
	mv $@.part $@
	@echo "$*: $$(grep -E '^	[0-9]+ states' $@ | tr -d '\t') $$(tail -n 1 $@)"

.SECONDARY: $(checks:%=$(BUILD)/%.m) $(checks:%=$(BUILD)/%.c)
