# Murphi models of the write tracker, checked with rumur

RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../build/model

# name, source, constant overrides
CHECKS = tracker_messages crc_pipeline crc_pipeline_wide
tracker_messages_SOURCE = tracker_messages.m
tracker_messages_SET =
crc_pipeline_SOURCE = crc_pipeline.m
crc_pipeline_SET =
# fold queue shorter than the entry count, ID 0 can complete last of four
crc_pipeline_wide_SOURCE = crc_pipeline.m
crc_pipeline_wide_SET = ENTRIES=4 BURSTS=6 FOLD_DEPTH=3

# faulty variants, each must stop with its own error
FAULTS = fold_overflow split_rmw late_steer repeated_b
fold_overflow_SOURCE = crc_pipeline.m
fold_overflow_SET = ENTRIES=3 BURSTS=4 FOLD_DEPTH=2
fold_overflow_ERROR = fold queue overflow
split_rmw_SOURCE = crc_pipeline.m
split_rmw_SET = SPLIT_RMW=true
split_rmw_ERROR = partial CRC
late_steer_SOURCE = crc_pipeline.m
late_steer_SET = LATE_STEER=true
late_steer_ERROR = partial CRC
repeated_b_SOURCE = tracker_messages.m
repeated_b_SET = REPEATED_B=true
repeated_b_ERROR = ID allocated again

.PHONY: all faults clean
.SECONDARY:
.SECONDEXPANSION:

all: $(CHECKS:%=$(BUILD)/%.pass)

faults: $(FAULTS:%=$(BUILD)/%.fault)

# model copy with the constants set
$(BUILD)/%.m: $$($$*_SOURCE) Makefile
	mkdir -p $(BUILD)
	cp $< $@
	for setting in $($*_SET); do \
	  sed -i "s/^  $${setting%%=*}: .*;/  $${setting%%=*}: $${setting#*=};/" $@ || exit 1; \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $@ || { echo "$@: no constant $${setting%%=*}"; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# pass only on a complete search with no error
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@timeout $(TIME_LIMIT) $< --threads $(THREADS) > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E "No error found|error\(s\) found|states, " $(BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(TIME_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; fi
	@echo "$*: PASS"
	@touch $@

$(BUILD)/%.fault: $(BUILD)/%.verifier
	@timeout $(TIME_LIMIT) $< --threads 1 > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(TIME_LIMIT) s reached"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -A2 "error trace for" $(BUILD)/$*.log | grep -q "$($*_ERROR)"; then \
	  echo "$*: expected error \"$($*_ERROR)\" not found, see $(BUILD)/$*.log"; exit 1; fi
	@echo "$*: stops with \"$($*_ERROR)\" as expected"
	@touch $@

clean:
	rm -rf $(BUILD)
