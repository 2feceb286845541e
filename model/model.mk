MODEL_DIR := $(or $(BUILD),build)/model
MODEL_THREADS := 4
MODEL_NAMES := line_protocol line_protocol_drain pipeline
MODEL_BINARIES := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

.PHONY: model
model: $(addsuffix .log,$(MODEL_BINARIES))

$(MODEL_DIR):
	mkdir -p $@

# CORE RESET OFF
# Reset empties the cache from any state, so quads can only be seen to drain with it disabled.
$(MODEL_DIR)/%_drain.m: model/%.m | $(MODEL_DIR)
	sed 's/^  CORE_RESET: true;/  CORE_RESET: false;/' $< > $@
	grep -q '^  CORE_RESET: false;' $@

$(MODEL_DIR)/%.m: model/%.m | $(MODEL_DIR)
	cp $< $@

# GENERATE, COMPILE, RUN
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BINARIES): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(addsuffix .log,$(MODEL_BINARIES)): %.log: %
	timeout 300 $< --colour off > $@.run
	grep -q 'No error found' $@.run
	mv $@.run $@
