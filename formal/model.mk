MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -O2 -mcx16

# checked configurations, constants overridden by NAME=VALUE
MODEL_RUNS := fragment_protocol fragment_lane_disable fragment_lane_reenable merge_pipeline

fragment_protocol_SOURCE := formal/fragment_protocol.m
fragment_protocol_SET :=

fragment_lane_disable_SOURCE := formal/fragment_protocol.m
fragment_lane_disable_SET := SLOTS=1 QUEUE=2 DISABLE_LANES=2 REENABLE=false

fragment_lane_reenable_SOURCE := formal/fragment_protocol.m
fragment_lane_reenable_SET := SLOTS=1 QUEUE=2 DISABLE_LANES=1

merge_pipeline_SOURCE := formal/merge_pipeline.m
merge_pipeline_SET :=

# variants with one design choice removed, each must fail with its message
MODEL_VARIANTS := fragment_no_id_guard fragment_release_at_stream fragment_no_crossing_ack \
  merge_no_bypass merge_swap_in_flight merge_swap_occupied merge_swap_before_head

fragment_no_id_guard_SOURCE := formal/fragment_protocol.m
fragment_no_id_guard_SET := ID_GUARD=false
fragment_no_id_guard_EXPECT := header matches two outstanding triggers

fragment_release_at_stream_SOURCE := formal/fragment_protocol.m
fragment_release_at_stream_SET := RELEASE_ON_ACK=false
fragment_release_at_stream_EXPECT := a receiving decoder holds a slot lane of the trigger it was accepted for

fragment_no_crossing_ack_SOURCE := formal/fragment_protocol.m
fragment_no_crossing_ack_SET := CROSSING_ACK=false
fragment_no_crossing_ack_EXPECT := decoder receives a closure outside the fragment it names

merge_no_bypass_SOURCE := formal/merge_pipeline.m
merge_no_bypass_SET := BYPASS=false
merge_no_bypass_EXPECT := merge with a word that is not yet written

merge_swap_in_flight_SOURCE := formal/merge_pipeline.m
merge_swap_in_flight_SET := SWAP_WAITS_FOR_PIPELINE=false
merge_swap_in_flight_EXPECT := drain reads a word that is not yet written

merge_swap_occupied_SOURCE := formal/merge_pipeline.m
merge_swap_occupied_SET := SWAP_WAITS_FOR_DRAIN=false
merge_swap_occupied_EXPECT := every occupied word holds the maps sent for it

merge_swap_before_head_SOURCE := formal/merge_pipeline.m
merge_swap_before_head_SET := SWAP_WAITS_FOR_HEAD=false
merge_swap_before_head_EXPECT := trigger drained out of order

model_sed = $(foreach c,$(1),-e 's/^\(  $(word 1,$(subst =, ,$(c)))\): .*;/\1: $(word 2,$(subst =, ,$(c)));/')

# name, threads
define model_build
	sed -e '' $(call model_sed,$($(1)_SET)) $($(1)_SOURCE) > $(MODEL_DIR)/$(1).m
	@for c in $($(1)_SET); do \
	  grep -q "^  $${c%%=*}: $${c#*=};" $(MODEL_DIR)/$(1).m || { echo "$(1): constant $${c%%=*} not set" >&2; exit 1; }; \
	done
	rumur --threads $(2) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

define model_pass
$(call model_build,$(1),$(MODEL_THREADS))
	@rc=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "$(1): not finished within $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  grep -A3 -E 'error trace for|not hit' $(MODEL_DIR)/$(1).log >&2; \
	  echo "$(1): failed, trace in $(MODEL_DIR)/$(1).log" >&2; exit 1; \
	fi; \
	echo "$(1): passed, $$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log | tr -d '\t')"

endef

# one thread, so that the counterexample is a shortest one
define model_fail
$(call model_build,$(1),1)
	@rc=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "$(1): not finished within $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	if [ $$rc -eq 0 ]; then echo "$(1): passed, but must fail" >&2; exit 1; fi; \
	if ! grep -q -F '$($(1)_EXPECT)' $(MODEL_DIR)/$(1).log; then \
	  echo "$(1): failed for another reason than '$($(1)_EXPECT)', see $(MODEL_DIR)/$(1).log" >&2; exit 1; \
	fi; \
	echo "$(1): fails as required, $($(1)_EXPECT), trace in $(MODEL_DIR)/$(1).log"

endef

.PHONY: model-tool model-variants

# runs first, then the variants, one verifier at a time
model: model-tool
	$(foreach r,$(MODEL_RUNS),$(call model_pass,$(r)))
	$(foreach r,$(MODEL_VARIANTS),$(call model_fail,$(r)))

model-variants: model-tool
	$(foreach r,$(MODEL_VARIANTS),$(call model_fail,$(r)))

model-tool:
	@command -v rumur > /dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v timeout > /dev/null 2>&1 || { echo "model: timeout not found" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
