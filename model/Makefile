# make -C model (or make model from the top)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT := $(ROOT)/build/model
MODELS := link_handshake link_handshake_hints link_handshake_data tx_pipeline tx_pipeline_flows

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuttering --counterexample-trace diff
CFLAGS_MODEL := -std=gnu11 -O2 -mcx16

.PHONY: model check-tools $(MODELS)
.SECONDARY:

model: $(MODELS)

check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)" >&2; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: no C compiler" >&2; exit 1; }

# the runs differ only in these constants
$(OUT)/link_handshake_hints.m: link_handshake.m
	@mkdir -p $(OUT)
	sed -e 's/^  RESETS: true;/  RESETS: false;/' -e 's/^  HINTS: false;/  HINTS: true;/' \
	    -e 's/^  DATA_ARRIVES: false;/  DATA_ARRIVES: true;/' \
	    -e 's/^  SLOTS: 2;/  SLOTS: 1;/' $< > $@

$(OUT)/link_handshake_data.m: link_handshake.m
	@mkdir -p $(OUT)
	sed -e 's/^  RESETS: true;/  RESETS: false;/' -e 's/^  DATA_ON_LINK: false;/  DATA_ON_LINK: true;/' \
	    -e 's/^  DATA_ARRIVES: false;/  DATA_ARRIVES: true;/' \
	    -e 's/^  PROGRESS: true;/  PROGRESS: false;/' $< > $@

$(OUT)/tx_pipeline_flows.m: tx_pipeline.m
	@mkdir -p $(OUT)
	sed -e 's/^  FLOWS: 1;/  FLOWS: 2;/' -e 's/^  CREDITS: 4;/  CREDITS: 2;/' \
	    -e 's/^  HOLD: 4;/  HOLD: 2;/' -e 's/^  COUNT: 8;/  COUNT: 4;/' \
	    -e 's/^  IDS: 16;/  IDS: 8;/' $< > $@

$(OUT)/%.c: $(OUT)/%.m | check-tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.c: %.m | check-tools
	@mkdir -p $(OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

tx_pipeline_flows: LIMIT = 3600

# a time-out, a violated property or a deadlock fails the run, and the log keeps the trace
$(MODELS): %: $(OUT)/%
	@echo "model: $@"
	@status=0; timeout $(LIMIT) $(OUT)/$@ > $(OUT)/$@.log 2>&1 || status=$$?; \
	tail -n 12 $(OUT)/$@.log; \
	if [ $$status -eq 124 ]; then echo "model: $@ ran past $(LIMIT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $@ failed, see $(OUT)/$@.log" >&2; exit 1; fi; \
	grep -q 'No error found' $(OUT)/$@.log || { echo "model: $@ gave no verdict" >&2; exit 1; }
