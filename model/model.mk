# MODELS
# make model checks both Murphi models, expects each rule switch to fail when it
# is cleared, and runs the reference model's self-test. Outside CI.

MODEL_BUILD ?= $(or $(B),build)/model
MODEL_THREADS ?= 2
RUMUR ?= rumur
PYTHON ?= python3

PROTOCOL_FAULTS := HEAD_DONE_BIT LATE_APPEND_RULE LANE_RULE EQUAL_DELAY LANE_READY
PIPELINE_FAULTS := INSTALL_CREDIT EMPTY_SLOT+SET_HAZARD

.PHONY: model model-check model-faults model-reference

model: model-check model-faults model-reference

model-check: $(MODEL_BUILD)/cache_protocol.pass $(MODEL_BUILD)/slice_pipeline.pass

model-faults: $(foreach fault,$(PROTOCOL_FAULTS),$(MODEL_BUILD)/cache_protocol-$(fault).fail) \
              $(foreach fault,$(PIPELINE_FAULTS),$(MODEL_BUILD)/slice_pipeline-$(fault).fail)

model-reference:
	$(PYTHON) model/attribute_cache_model.py --self-test

# Rumur writes a C verifier. The guard of ten minutes turns a run that no longer
# finishes into a failure.
$(MODEL_BUILD)/%.pass: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	/usr/bin/time -f "%e s" timeout 600 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states," $(MODEL_BUILD)/$*.log | tee $@

# A fault run clears one or more switches (joined by +) and must end in an error
# trace. The sed result is checked so that a renamed switch cannot pass unnoticed.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	! timeout 600 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1
	grep -A2 "error trace for" $(MODEL_BUILD)/$*.log | tail -1 | tee $@
	test -s $@

define clear_switches
	mkdir -p $(MODEL_BUILD)
	cp $< $@
	for switch in $(subst +, ,$*); do \
	  sed -i "s/^  $$switch: true;/  $$switch: false;/" $@ && \
	  grep -q "^  $$switch: false;" $@ || exit 1; \
	done
endef

$(MODEL_BUILD)/cache_protocol-%.m: model/cache_protocol.m
	$(clear_switches)

$(MODEL_BUILD)/slice_pipeline-%.m: model/slice_pipeline.m
	$(clear_switches)
