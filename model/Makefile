BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur --threads 2 --deadlock-detection stuck
CC_FLAGS := -O2 -mcx16

# A model passes when rumur finds no error. Each counterexample run turns one design choice off and
# passes only when rumur does find an error, which shows that the choice is needed.
MODELS := smp_walk hash_pipeline
COUNTEREXAMPLES := \
	smp_walk-QUARANTINE_AFTER_TIMEOUT \
	smp_walk-RESTART_QUARANTINE_FROM_REQUEST \
	smp_walk-INSERT_WHEN_FOUND \
	smp_walk-RESEND_FAILED_RESULT \
	hash_pipeline-PENDING_HOLD \
	hash_pipeline-FILL_GATE_AT_READ

.PHONY: all clean
all: $(MODELS:%=$(BUILD)/%.pass) $(COUNTEREXAMPLES:%=$(BUILD)/%.fail)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --output $@ $<

# Counterexample sources: the design choice's constant goes from true to false
$(BUILD)/%.m:
	mkdir -p $(BUILD)
	sed -e 's/^\(  $(lastword $(subst -, ,$*)) : \)true;/\1false;/' \
	    $(firstword $(subst -, ,$*)).m > $@
	! cmp -s $@ $(firstword $(subst -, ,$*)).m

$(BUILD)/%-counterexample.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc $(CC_FLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout 300 $< > $(BUILD)/$*.log 2>&1
	grep -q "No error found" $(BUILD)/$*.log
	tail -n 1 $(BUILD)/$*.log | tee $@

$(BUILD)/%.fail: $(BUILD)/%-counterexample.bin
	! timeout 300 $< > $(BUILD)/$*.log 2>&1
	grep -q "error trace for the error" $(BUILD)/$*.log
	grep -A 2 "error trace for the error" $(BUILD)/$*.log | tail -n 1 | tee $@

$(foreach counterexample,$(COUNTEREXAMPLES),$(eval $(BUILD)/$(counterexample).m: $(firstword $(subst -, ,$(counterexample))).m))

clean:
	rm -rf $(BUILD)
