ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRC     := $(ROOT)/model/murphi
BUILD   ?= $(ROOT)/build/model
THREADS ?= 2
RUMUR   ?= rumur
CC      := gcc
CFLAGS  ?= -O2 -mcx16
TIMEOUT ?= 600
WAIT    ?= 11

RUNS := messages pipeline longlist full counts wait stall replay_eol replay_direct replay_queue
CEX  := cex_hold cex_grant cex_mask cex_join

.PHONY: model cex clean
.SECONDARY:
model: $(RUNS:%=$(BUILD)/%.pass)
cex: $(CEX:%=$(BUILD)/%.fail)

# VARIANTS
# Each run is the pipeline model with other sizes or inputs. The main run
# keeps every cover point but those that need a full list or a held result,
# and a variant keeps only the ones it is for. The long-list model is
# explored to a bounded depth. A replay has one input sequence and then
# stays idle, so it stops in a state that repeats.
NOCOVER := -e '/cover "/d'
REPLAY  := -e 's/^  KINDS: 2; /  KINDS: 3; /' -e 's/^  NCMD: 4; /  NCMD: 6; /' \
           -e '/cover "/{/replayed/!d}'

$(BUILD)/%.m: $(SRC)/%.m | $(BUILD)
	cp $< $@

$(RUNS:%=$(BUILD)/%.m) $(CEX:%=$(BUILD)/%.m): $(SRC)/Makefile

$(BUILD)/pipeline.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e '/cover "queued append refused"/d' -e '/cover "overflow append joins/d' $< > $@

$(BUILD)/longlist.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  NROW: 3; /  NROW: 4; /' -e 's/^  NHND: 5; /  NHND: 7; /' \
	    -e 's/^  MAXE: 6; /  MAXE: 8; /' -e 's/^  PRELOAD: false;/  PRELOAD: true; /' \
	    $(NOCOVER) $< > $@

$(BUILD)/full.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  NROW: 3; /  NROW: 2; /' -e 's/^  MAXE: 6; /  MAXE: 4; /' \
	    -e '/cover "/{/refused/!d}' $< > $@

$(BUILD)/counts.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  NHND: 5; /  NHND: 4; /' -e 's/^  NCMD: 4; /  NCMD: 5; /' $(NOCOVER) $< > $@

$(BUILD)/wait.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  NHND: 5; /  NHND: 4; /' -e 's/^  WAIT: 0; /  WAIT: $(WAIT); /' $(NOCOVER) $< > $@

# With res_ready free the main sizes run past TIMEOUT, so the held-result
# runs have one handle fewer.
$(BUILD)/stall.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  NHND: 5; /  NHND: 4; /' -e 's/^  STALL: false;/  STALL: true; /' \
	    -e '/cover "/{/priority/!d}' $< > $@

$(BUILD)/replay_eol.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  NROW: 3; /  NROW: 4; /' -e 's/^  NHND: 5; /  NHND: 7; /' \
	    -e 's/^  MAXE: 6; /  MAXE: 8; /' -e 's/^  PRELOAD: false;/  PRELOAD: true; /' \
	    -e 's/^  SCRIPT: 0; /  SCRIPT: 1; /' $(REPLAY) $< > $@

$(BUILD)/replay_direct.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  SCRIPT: 0; /  SCRIPT: 2; /' $(REPLAY) $< > $@

$(BUILD)/replay_queue.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  SCRIPT: 0; /  SCRIPT: 3; /' $(REPLAY) $< > $@

$(BUILD)/cex_hold.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  APPEND_HOLD: true; /  APPEND_HOLD: false;/' $(NOCOVER) $< > $@

$(BUILD)/cex_grant.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  GRANT_BLOCKS: true; /  GRANT_BLOCKS: false;/' $(NOCOVER) $< > $@

$(BUILD)/cex_mask.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  MASK_ODD_TAIL: true; /  MASK_ODD_TAIL: false;/' $(NOCOVER) $< > $@

$(BUILD)/cex_join.m: $(SRC)/pipeline.m | $(BUILD)
	sed -e 's/^  OVERFLOW_JOINS: true; /  OVERFLOW_JOINS: false;/' -e 's/^  NHND: 5; /  NHND: 4; /' \
	    -e 's/^  STALL: false;/  STALL: true; /' $(NOCOVER) $< > $@

# CHECKERS
$(BUILD)/longlist.c: RFLAGS = --bound 18
$(BUILD)/replay_%.c: RFLAGS = --deadlock-detection off
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $(RFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	/usr/bin/time -f "%e s, %M kB" timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1
	grep -A2 "State Space Explored" $(BUILD)/$*.log
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	! timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1
	grep -m1 -A2 "error trace for the error" $(BUILD)/$*.log
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.bin $(BUILD)/*.log $(BUILD)/*.pass $(BUILD)/*.fail
