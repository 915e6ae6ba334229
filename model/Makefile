ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL := $(ROOT)/model
BUILD := $(ROOT)/build/model

RUMUR := rumur --quiet --threads 2 --deadlock-detection stuck --pack-state off
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
TIMEOUT := timeout 300

.PHONY: all check counterexample pending wheel pending_register wheel_tie clean
.SECONDARY:

all: check

check: pending wheel

counterexample: pending_register wheel_tie

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $(MODEL)/%.m | $(BUILD)
	cp $< $@

$(BUILD)/pending_register.m: $(MODEL)/pending.m | $(BUILD)
	sed 's/^  write_register: false;$$/  write_register: true;/' $< > $@
	! cmp -s $< $@

$(BUILD)/wheel_tie.m: $(MODEL)/wheel.m | $(BUILD)
	sed 's/^  tie_records: false;$$/  tie_records: true;/' $< > $@
	! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

pending wheel: %: $(BUILD)/%.run
	$(TIMEOUT) $< > $(BUILD)/$@.log 2>&1 || { tail -n 80 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -E "states, .* rules fired" $(BUILD)/$@.log

pending_register: EXPECTED := data
wheel_tie: EXPECTED := order

pending_register wheel_tie: %: $(BUILD)/%.run
	$(TIMEOUT) $< > $(BUILD)/$@.log 2>&1; test $$? -eq 1
	grep -E "Assertion failed: .*: $(EXPECTED)$$" $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
