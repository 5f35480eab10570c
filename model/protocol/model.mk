# PROTOCOL MODELS

MODEL_SOURCE := model/protocol
MODEL_BUILD := build/protocol
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 8

.PHONY: model model-plan

# Constant overrides are NAME=VALUE words, applied to a copy of the model.
model_constants = $(foreach setting,$(1),-e 's/^\(  $(word 1,$(subst =, ,$(setting))):\) *[^;]*;/\1 $(word 2,$(subst =, ,$(setting)));/')

# Build and run one model copy: name, model, overrides, threads.
define model_verifier
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(call model_constants,$(3)) $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(4) --deadlock-detection off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout 300 $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; echo $$? > $(MODEL_BUILD)/$(1).status
endef

# The fixed model must pass.
define model_pass
	$(call model_verifier,$(1),$(2),$(3),$(MODEL_THREADS))
	@grep -q 'No error found' $(MODEL_BUILD)/$(1).log && test "$$(cat $(MODEL_BUILD)/$(1).status)" = 0 \
	  || { tail -40 $(MODEL_BUILD)/$(1).log; echo "FAIL $(1)"; exit 1; }
	@echo "PASS $(1): $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$(1).log)"
endef

# A variant of the plan must fail with the given message. One thread keeps
# the search breadth first, so the trace is a shortest one.
define model_fail
	$(call model_verifier,$(1),$(2),$(3),1)
	@test "$$(cat $(MODEL_BUILD)/$(1).status)" = 1 && grep -q -F '$(4)' $(MODEL_BUILD)/$(1).log \
	  || { tail -40 $(MODEL_BUILD)/$(1).log; echo "FAIL $(1): expected '$(4)'"; exit 1; }
	@echo "COUNTEREXAMPLE $(1): $(4)"
	@grep -E '^(Startstate|Rule)' $(MODEL_BUILD)/$(1).log | awk '{ printf "  %4d  %s\n", NR - 2, $$0 }' \
	  | grep -v 'choice: 0, fire: false, full: false'
endef

model:
	$(call model_pass,views,views,)
	$(call model_pass,pipeline,pipeline,)
	$(call model_pass,pipeline_depth1,pipeline,QUEUE_DEPTH=1)

model-plan:
	$(call model_fail,views_plan,views,PLAN_AS_STATED=true,merge misses the effect of an earlier walk)
	$(call model_fail,views_patch_order,views,PATCHES_IN_ORDER=false,older patch overwrites a newer write-back)
	$(call model_fail,views_write_back_order,views,WRITE_BACK_BEFORE_PATCH=false,write-back is older than the word it overwrites)
	$(call model_fail,views_read_order,views,READ_AFTER_WRITE_BACK=false,one owner per word)
	$(call model_fail,pipeline_plan,pipeline,PATCH_HOLD=false WRITE_BACK_FIRST=false,bank gets a read and a write-back in one cycle)
	$(call model_fail,pipeline_patch_hold,pipeline,PATCH_HOLD=false,merge misses the effect of an earlier walk)
	$(call model_fail,pipeline_late_walk,pipeline,WRITE_BACK_FIRST=false INFERENCE_WALKS=false,bank gets a read and a write-back in one cycle)
	$(call model_fail,pipeline_squash_credit,pipeline,SQUASH_RETURNS_CREDIT=false QUEUE_DEPTH=1 EVENTS=2 WALKS=3,walks complete and queues drain)
