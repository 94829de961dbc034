# Murphi models of the SGL miss protocol and the lookup pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
PROTO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(PROTO_DIR)/../build/proto)

# run name, model, constant overrides
RUNS := messages_walks messages_ends messages_errors pipeline_walks pipeline_steps pipeline_shallow pipeline_kept \
        pipeline_held pipeline_config pipeline_sets pipeline_passed pipeline_ends \
        pipeline_ends_steps

messages_walks_MODEL := rxdma_messages
messages_walks_SET :=
messages_ends_MODEL := rxdma_messages
messages_ends_SET := FRAME_ENDS=1 BANKS=2
messages_errors_MODEL := rxdma_messages
messages_errors_SET := DATA_FRAMES=3 BANKS=2 CONFIG_WRITES=1 FETCH_FAILURES=1
pipeline_walks_MODEL := rxdma_pipeline
pipeline_walks_SET := MAX_STEPS=1
pipeline_steps_MODEL := rxdma_pipeline
pipeline_steps_SET := EXCHANGES=2
pipeline_shallow_MODEL := rxdma_pipeline
pipeline_shallow_SET := MAX_STEPS=1 AHEAD_REACH=2
pipeline_kept_MODEL := rxdma_pipeline
pipeline_kept_SET := EXCHANGES=2 SKIP=1 MAX_STEPS=1 BANKS=2
pipeline_held_MODEL := rxdma_pipeline
pipeline_held_SET := MAX_STEPS=1 BANKS=2
pipeline_config_MODEL := rxdma_pipeline
pipeline_config_SET := DATA_FRAMES=2 BANKS=1 CONFIG_WRITES=1
pipeline_sets_MODEL := rxdma_pipeline
pipeline_sets_SET := DATA_FRAMES=4 BANKS=1 MAX_STEPS=0 WARM=1
pipeline_passed_MODEL := rxdma_pipeline
pipeline_passed_SET := SKIP=2 MAX_STEPS=0 BANKS=1
pipeline_ends_MODEL := rxdma_pipeline
pipeline_ends_SET := ENDS=1 MAX_STEPS=0
pipeline_ends_steps_MODEL := rxdma_pipeline
pipeline_ends_steps_SET := ENDS=1 EXCHANGES=2 MAX_STEPS=1

# planted faults, each of which must make its run fail
FAULTS := messages_evict_pinned messages_late_invalidate messages_no_preempt \
          messages_no_park_behind messages_no_cancel_no_generation \
          pipeline_no_stale_fix pipeline_no_park_behind pipeline_tag_write_unguarded \
          pipeline_no_walk_pin pipeline_kept_verified pipeline_ahead_not_stale \
          pipeline_window_kept pipeline_read_past_last pipeline_read_past_miss \
          pipeline_probe_ignores_dropped pipeline_lead_not_flagged pipeline_lead_kept_on_end \
          pipeline_held_stored_cursor pipeline_replay_waits_for_config \
          pipeline_forward_keeps_hit pipeline_bypass_any_offset pipeline_pass_last \
          pipeline_queue_pins_while_held pipeline_cursor_stays pipeline_head_kept_any \
          pipeline_advanced_kept pipeline_save_same_exchange

messages_evict_pinned_BASE := messages_walks
messages_evict_pinned_SET := FAULT_EVICT_PINNED=1
messages_late_invalidate_BASE := messages_walks
messages_late_invalidate_SET := FAULT_LATE_INVALIDATE=1
messages_no_preempt_BASE := messages_walks
messages_no_preempt_SET := FAULT_NO_PREEMPT=1
messages_no_park_behind_BASE := messages_walks
messages_no_park_behind_SET := FAULT_NO_PARK_BEHIND=1
messages_no_cancel_no_generation_BASE := messages_errors
messages_no_cancel_no_generation_SET := FAULT_NO_CANCEL=1 FAULT_NO_GENERATION=1
pipeline_no_stale_fix_BASE := pipeline_walks
pipeline_no_stale_fix_SET := FAULT_NO_STALE_FIX=1
pipeline_no_park_behind_BASE := pipeline_walks
pipeline_no_park_behind_SET := FAULT_NO_PARK_BEHIND=1
pipeline_tag_write_unguarded_BASE := pipeline_walks
pipeline_tag_write_unguarded_SET := FAULT_TAG_WRITE_UNGUARDED=1
pipeline_no_walk_pin_BASE := pipeline_walks
pipeline_no_walk_pin_SET := FAULT_NO_WALK_PIN=1
pipeline_kept_verified_BASE := pipeline_walks
pipeline_kept_verified_SET := FAULT_KEPT_VERIFIED=1
pipeline_ahead_not_stale_BASE := pipeline_walks
pipeline_ahead_not_stale_SET := FAULT_AHEAD_NOT_STALE=1
pipeline_window_kept_BASE := pipeline_walks
pipeline_window_kept_SET := FAULT_WINDOW_KEPT=1
pipeline_read_past_last_BASE := pipeline_walks
pipeline_read_past_last_SET := FAULT_READ_PAST_LAST=1
pipeline_read_past_miss_BASE := pipeline_walks
pipeline_read_past_miss_SET := FAULT_READ_PAST_MISS=1
pipeline_probe_ignores_dropped_BASE := pipeline_walks
pipeline_probe_ignores_dropped_SET := FAULT_PROBE_IGNORES_DROPPED=1
pipeline_lead_not_flagged_BASE := pipeline_walks
pipeline_lead_not_flagged_SET := FAULT_LEAD_NOT_FLAGGED=1
pipeline_lead_kept_on_end_BASE := pipeline_steps
pipeline_lead_kept_on_end_SET := FAULT_LEAD_KEPT_ON_END=1
pipeline_held_stored_cursor_BASE := pipeline_held
pipeline_held_stored_cursor_SET := FAULT_HELD_STORED_CURSOR=1
pipeline_replay_waits_for_config_BASE := pipeline_config
pipeline_replay_waits_for_config_SET := FAULT_REPLAY_WAITS_FOR_CONFIG=1
pipeline_forward_keeps_hit_BASE := pipeline_walks
pipeline_forward_keeps_hit_SET := FAULT_FORWARD_KEEPS_HIT=1
pipeline_bypass_any_offset_BASE := pipeline_walks
pipeline_bypass_any_offset_SET := FAULT_BYPASS_ANY_OFFSET=1
pipeline_pass_last_BASE := pipeline_passed
pipeline_pass_last_SET := FAULT_PASS_LAST=1
pipeline_queue_pins_while_held_BASE := pipeline_sets
pipeline_queue_pins_while_held_SET := FAULT_QUEUE_PINS_WHILE_HELD=1
pipeline_cursor_stays_BASE := pipeline_ends
pipeline_cursor_stays_SET := FAULT_CURSOR_STAYS=1
pipeline_head_kept_any_BASE := pipeline_ends_steps
pipeline_head_kept_any_SET := FAULT_HEAD_KEPT_ANY=1
pipeline_advanced_kept_BASE := pipeline_ends
pipeline_advanced_kept_SET := FAULT_ADVANCED_KEPT=1
pipeline_save_same_exchange_BASE := pipeline_ends_steps
pipeline_save_same_exchange_SET := FAULT_SAVE_SAME_EXCHANGE=1

.PHONY: model model-faults clean $(RUNS) $(FAULTS)

# each run already uses $(THREADS) threads
.NOTPARALLEL:

model: $(RUNS)

model-faults: $(FAULTS)

# $(1) run name, $(2) model, $(3) overrides
define build
	mkdir -p $(BUILD_DIR)
	sed -e '' $(foreach s,$(3),-e 's/^  $(word 1,$(subst =, ,$(s))): .*;/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/') \
	    $(PROTO_DIR)/$(2).m > $(BUILD_DIR)/$(1).m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off $(BUILD_DIR)/$(1).m -o $(BUILD_DIR)/$(1).c
	$(CC) -O2 -mcx16 -o $(BUILD_DIR)/$(1) $(BUILD_DIR)/$(1).c -lpthread
endef

$(RUNS):
	$(call build,$@,$($@_MODEL),$($@_SET))
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$@ > $(BUILD_DIR)/$@.log 2>&1; \
	status=$$?; \
	grep -a -E 'states, .* rules fired' $(BUILD_DIR)/$@.log | sed 's/^[[:space:]]*/$@: /'; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL (exit $$status), see $(BUILD_DIR)/$@.log"; exit 1; fi; \
	grep -a -q 'No error found' $(BUILD_DIR)/$@.log || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: pass"

# a fault run passes when the verifier reports an error within the time limit
$(FAULTS):
	$(call build,$@,$($($@_BASE)_MODEL),$($($@_BASE)_SET) $($@_SET))
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$@ > $(BUILD_DIR)/$@.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ] || grep -a -q 'No error found' $(BUILD_DIR)/$@.log; then \
	  echo "$@: fault not detected"; exit 1; fi; \
	sed -n '/error trace for/{n;n;s/^[[:space:]]*/$@: detected: /;p;q}' $(BUILD_DIR)/$@.log

clean:
	rm -rf $(BUILD_DIR)
