BUILD := ../../build/model
RUMUR := rumur
THREADS := 4
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

MESSAGES_FLAGS := --threads $(THREADS)
PIPELINE_FLAGS := --threads $(THREADS) --deadlock-detection off

CHECKED := messages pipeline pipeline_lb1
VARIANTS := messages_fill_anytime messages_victim_at_header pipeline_no_same_set_hold \
	pipeline_no_row_write_hold pipeline_early_fill_lb1

.PHONY: all variants clean
.SECONDARY:

all: $(CHECKED:%=$(BUILD)/%.log)

variants: $(VARIANTS:%=$(BUILD)/%.fail)

# model sources, the checked ones as written and the variants by switching one constant
$(BUILD)/messages.m: messages.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pipeline_lb1.m: pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  LINE_BUFFERS: 2;/  LINE_BUFFERS: 1;/' $< > $@

$(BUILD)/messages_fill_anytime.m: messages.m
	mkdir -p $(BUILD)
	sed 's/^  FILL_AFTER_ABSENCE: true;/  FILL_AFTER_ABSENCE: false;/' $< > $@

$(BUILD)/messages_victim_at_header.m: messages.m
	mkdir -p $(BUILD)
	sed 's/^  VICTIM_GONE_AT_HEADER: false;/  VICTIM_GONE_AT_HEADER: true;/' $< > $@

$(BUILD)/pipeline_no_same_set_hold.m: pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  SAME_SET_HOLD: true;/  SAME_SET_HOLD: false;/' $< > $@

$(BUILD)/pipeline_no_row_write_hold.m: pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  ROW_WRITE_HOLD: true;/  ROW_WRITE_HOLD: false;/' $< > $@

$(BUILD)/pipeline_early_fill_lb1.m: pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  FILL_DATA_AFTER_VICTIM: true;/  FILL_DATA_AFTER_VICTIM: false;/' \
		-e 's/^  LINE_BUFFERS: 2;/  LINE_BUFFERS: 1;/' $< > $@

# verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(if $(filter messages%,$*),$(MESSAGES_FLAGS),$(PIPELINE_FLAGS)) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# checked models must pass
$(BUILD)/%.log: $(BUILD)/%.run
	$< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A3 "State Space Explored" $@ | tail -1

# variants must fail, and the trace is kept
$(BUILD)/%.fail: $(BUILD)/%.run
	! $< > $@.tmp 2>&1
	mv $@.tmp $@
	grep -A2 "error trace for" $@ | tail -1

clean:
	rm -f $(BUILD)/messages* $(BUILD)/pipeline*
