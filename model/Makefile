BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300

RUMUR := rumur
RUMUR_FLAGS := --threads $(THREADS) --value-type int16_t --deadlock-detection stuttering
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

# MODELS THAT MUST PASS
PASS := table_word bank_pipeline

# SETTINGS THAT MUST FAIL, WITH THE MESSAGE EXPECTED
FAIL := table_word.no_gap table_word.superset table_word.mark_reach bank_pipeline.bypass2 bank_pipeline.no_credits

table_word.no_gap.set := GAP=0
table_word.no_gap.expect := entry matches the subject's own table
table_word.superset.set := SUPERSET=true
table_word.superset.expect := late write-back lost a trigger
table_word.mark_reach.set := MARK_REACH=true
table_word.mark_reach.expect := late write-back changed a hit that no extension reached
bank_pipeline.bypass2.set := BYPASS_DEPTH=2
bank_pipeline.bypass2.expect := data: op tested against an old or undefined word
bank_pipeline.no_credits.set := CREDITS=false
bank_pipeline.no_credits.expect := trigger queue overflow

.PHONY: all clean
.SECONDARY:
.SECONDEXPANSION:

all: $(PASS:%=$(BUILD)/%.pass) $(FAIL:%=$(BUILD)/%.fail)

# The variants differ only in their constants, which are set by editing the copy.
$(BUILD)/%.m: $$(firstword $$(subst ., ,$$*)).m Makefile
	@mkdir -p $(BUILD)
	cp $< $@
	for setting in $($*.set); do \
	  sed -i "s/^  $${setting%%=*}: [^;]*;/  $${setting%%=*}: $${setting#*=};/" $@; \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $@ || { echo "$@: no constant $${setting%%=*}"; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.check: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# Exit status 124 is the time limit, 1 an error found by the checker.
$(BUILD)/%.pass: $(BUILD)/%.check
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 "^Status" $(BUILD)/$*.log | tail -1; grep "states, " $(BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$*: over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -m1 -E "Assertion failed|\" failed|eadlock" $(BUILD)/$*.log; echo "$*: FAILED"; exit 1; fi
	@echo "$*: passed"
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%.check
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "$*: expected a counterexample, exit status $$status"; exit 1; fi; \
	grep -q "$($*.expect)" $(BUILD)/$*.log || { echo "$*: failed, but not with: $($*.expect)"; exit 1; }
	@echo "$*: counterexample found as expected ($($*.expect))"
	@touch $@

clean:
	rm -rf $(BUILD)
