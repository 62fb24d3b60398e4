# Murphi models of the request and completion protocol (rumur, installed from murphi/packages.txt)

MODEL_BUILD := build/h_murphi
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# Each run is a model name and the constants it changes; the first word names the run
MODEL_RUNS := \
	messages: \
	messages_two_slices:messages:SLICES=2,ENTRIES=1 \
	pipeline: \
	pipeline_mixed:pipeline:STORES=1,MEMBERS=1,CREDITS=2,OTHER_PICKS=1 \
	pipeline_ready:pipeline:STORES=1,MEMBERS=1,CREDITS=8,RESULT_DEPTH=12,RSP_STALLS=0,STORE_BOUND=4 \
	pipeline_hold:pipeline:STORES=1,MEMBERS=1,ENTRIES=1,OTHER_PICKS=0,HOLD_LIMIT=10,COUNT_LIMIT=10,STARVE_BOUND=12

# Variants that must fail: a rule removed, which shows what it prevents, or a bound
# that the design as built misses
MODEL_VARIANTS := \
	messages_no_wait:messages:WAIT_AFTER_RESET=0 \
	messages_no_disable:messages:DISABLE_AFTER_RESET=0 \
	messages_table_count:messages:COUNT_FROM_ENTRY=0 \
	messages_no_slot_mask:messages:SLOT_MASK=0 \
	messages_no_slice_field:messages:SLICES=2,ENTRIES=1,MEMBERS=1,SLICE_FIELD=0 \
	pipeline_no_newest:pipeline:FORWARD_NEWEST=0 \
	pipeline_no_forward_sum:pipeline:FORWARD_SUM=0 \
	pipeline_no_forward_result:pipeline:FORWARD_RESULT=0 \
	pipeline_no_reserve_next:pipeline:RESERVE_NEXT=0 \
	pipeline_no_reserve_next_stores:pipeline:STORES=1,MEMBERS=1,CREDITS=2,OTHER_PICKS=1,RESERVE_NEXT=0 \
	pipeline_no_skip:pipeline:STORES=1,MEMBERS=1,CREDITS=8,RESULT_DEPTH=12,RSP_STALLS=0,STORE_BOUND=4,SKIP_CYCLE=0 \
	pipeline_store_after_stall:pipeline:STORES=1,MEMBERS=1,CREDITS=2,OTHER_PICKS=1,STORE_BOUND=4 \
	pipeline_starved:pipeline:STORES=1,MEMBERS=1,ENTRIES=1,OTHER_PICKS=0,HOLD_LIMIT=0,COUNT_LIMIT=6,STARVE_BOUND=30

model_name = $(word 1,$(subst :, ,$(1)))
model_source = $(or $(word 2,$(subst :, ,$(1))),$(word 1,$(subst :, ,$(1))))
model_edits = $(foreach pair,$(subst $(comma), ,$(word 3,$(subst :, ,$(1)))),-e 's/^  $(word 1,$(subst =, ,$(pair))): [0-9]*;/  $(word 1,$(subst =, ,$(pair))): $(word 2,$(subst =, ,$(pair)));/')
comma := ,

# Generate, compile and run one model; $(2) is pass or fail. The verifier
# exits non-zero on an error, and timeout gives 124 on a run that is too long.
define model_run
	@mkdir -p $(MODEL_BUILD)
	@sed $(or $(call model_edits,$(1)),-e '') murphi/$(call model_source,$(1)).m > $(MODEL_BUILD)/$(call model_name,$(1)).m
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(call model_name,$(1)).c $(MODEL_BUILD)/$(call model_name,$(1)).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(call model_name,$(1)) $(MODEL_BUILD)/$(call model_name,$(1)).c -lpthread
	@name=$(call model_name,$(1)); log=$(MODEL_BUILD)/$$name.log; \
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | cut -d' ' -f1); \
	if [ $$rc -eq 124 ]; then echo "model $$name: over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $(2) = pass ]; then \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $$log; then echo "model $$name: FAILED, see $$log"; exit 1; fi; \
	  echo "model $$name: no error, $$states states, $$seconds s"; \
	else \
	  if [ $$rc -eq 0 ] || ! grep -q 'error(s) found' $$log; then echo "model $$name: expected an error, see $$log"; exit 1; fi; \
	  echo "model $$name: fails as expected ($$(grep -m1 -i -E 'invariant .* failed|assertion failed|deadlock' $$log | sed 's/.*: //; s/^[[:space:]]*//')), $$seconds s"; \
	fi

endef

.PHONY: model
model:
	$(foreach run,$(MODEL_RUNS),$(call model_run,$(run),pass))
	$(foreach run,$(MODEL_VARIANTS),$(call model_run,$(run),fail))
