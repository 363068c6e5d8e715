# MODELS
# make model checks both Murphi models, expects every seeded fault in
# tests/cases/model/ to end in the error that its case names, and runs the
# reference model's self-test. Outside CI.

MODEL_BUILD ?= $(or $(B),build)/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
PYTHON ?= python3

MODEL_CASES := $(wildcard tests/cases/model/*/*.sed)

.PHONY: model model-check model-faults model-reference

model: model-check model-faults model-reference

model-check: $(MODEL_BUILD)/cache_protocol.pass $(MODEL_BUILD)/cache_protocol_four.pass \
             $(MODEL_BUILD)/cache_protocol_five.pass $(MODEL_BUILD)/slice_pipeline.pass

model-faults: $(patsubst tests/cases/model/%.sed,$(MODEL_BUILD)/faults/%.fail,$(MODEL_CASES))

model-reference:
	$(PYTHON) model/attribute_cache_model.py --self-test

# Rumur writes a C verifier. The guard of ten minutes turns a run that no longer
# finishes into a failure.
define check_model
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	/usr/bin/time -f "%e s" -o $(MODEL_BUILD)/$*.time timeout 600 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	echo "$*: $$(grep 'states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//'), wall $$(cat $(MODEL_BUILD)/$*.time)" | tee $@
endef

$(MODEL_BUILD)/%.pass: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(check_model)

# The protocol model at its second size: four candidates of one primitive and
# east lanes of two results, so that lanes back up within three slots.
$(MODEL_BUILD)/cache_protocol_four.m: model/cache_protocol_four.sed model/cache_protocol.m
	$(seed_fault)

# Its third size: five candidates, so that two rays can hold parked results at
# once and one ray can have results in a lane, a regfile offer, a miss and two
# more hits in flight.
$(MODEL_BUILD)/cache_protocol_five.m: model/cache_protocol_five.sed model/cache_protocol.m
	$(seed_fault)

$(MODEL_BUILD)/cache_protocol_four.pass $(MODEL_BUILD)/cache_protocol_five.pass: $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.m
	$(check_model)

# A case is a sed script that seeds one fault into a copy of its model (the
# folder names the model) and names the error it must end in on its first line,
# "# expect: MESSAGE". A script that changes nothing fails, so a renamed switch
# cannot pass unnoticed.
$(MODEL_BUILD)/faults/cache_protocol/%.m: tests/cases/model/cache_protocol/%.sed model/cache_protocol.m
	$(seed_fault)

$(MODEL_BUILD)/faults/slice_pipeline/%.m: tests/cases/model/slice_pipeline/%.sed model/slice_pipeline.m
	$(seed_fault)

define seed_fault
	mkdir -p $(@D)
	sed -f $< $(word 2,$^) > $@
	! cmp -s $@ $(word 2,$^)
endef

$(MODEL_BUILD)/faults/%.fail: $(MODEL_BUILD)/faults/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/faults/$*.c $<
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c -lpthread
	! timeout 600 $(MODEL_BUILD)/faults/$* > $(MODEL_BUILD)/faults/$*.log 2>&1
	expected="$$(sed -n '1s/^# expect: //p' tests/cases/model/$*.sed)"; \
	found="$$(grep -A2 'error trace for' $(MODEL_BUILD)/faults/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	echo "$*: $$found" > $@.tmp; \
	test -n "$$expected" && test "$$found" = "$$expected" || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@
