MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# model_run: run name, model file, constant settings (NAME=value ...), checker options,
# and the error that the run must report, or nothing when it must pass
define model_run
	@echo "model: $(1)"
	@test -f $(2) || { echo "model: $(2) is missing, so $(1) cannot run"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp $(2) $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: [A-Za-z0-9]*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$(1).m || { echo "model: $(1) cannot set $$name in $(2)"; exit 1; }; \
	done
	@rumur --quiet $(4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_SECONDS) stdbuf -oL $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log | sed "s/^[[:space:]]*/model: $(1): /"; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) ran past $(MODEL_SECONDS) s, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	elif [ -z '$(5)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1) failed with status $$status, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "model: $(1) passed"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -qF '$(5)' $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1) no longer finds '$(5)' (status $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	  echo "model: $(1) finds '$(5)' as it must"; \
	fi
endef

MODEL_MESSAGES := $(MODEL_DIR)/messages.m
MODEL_PIPELINE := $(MODEL_DIR)/pipeline.m
MODEL_RUN_OPTIONS := --threads $(MODEL_THREADS)
MODEL_TRACE_OPTIONS := --threads 1
# The clock rule is always enabled, so the checker's own deadlock search would stop
# on the idle end state. The model's stall-limit invariant checks progress instead.
MODEL_PIPELINE_OPTIONS := $(MODEL_RUN_OPTIONS) --deadlock-detection off
MODEL_PIPELINE_TRACE := $(MODEL_TRACE_OPTIONS) --deadlock-detection off

.PHONY: model model-messages model-pipeline model-tools

# The checker comes from the Debian package rumur, which a new build machine
# lacks.
model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is missing; install the Debian package rumur (apt-get install rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: the C compiler $(MODEL_CC) is missing"; exit 1; }

# one run at a time, so that the thread count holds under make -j
model:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory model-messages
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory model-pipeline

model-messages: model-tools
	$(call model_run,messages,$(MODEL_MESSAGES),,$(MODEL_RUN_OPTIONS),)
	$(call model_run,messages_flush,$(MODEL_MESSAGES),FLUSH=true PROGRESS=false,$(MODEL_RUN_OPTIONS),)
	$(call model_run,messages_flush_one_slot,$(MODEL_MESSAGES),FLUSH=true HOST_SLOTS=1,$(MODEL_RUN_OPTIONS),)
	$(call model_run,messages_without_writeback_hold,$(MODEL_MESSAGES),WRITEBACK_HOLD=false CHANNEL_CHECKS=false,$(MODEL_TRACE_OPTIONS),vector fill reads a table line older than the newest vector)
	$(call model_run,messages_without_writeback_serial,$(MODEL_MESSAGES),WRITEBACK_SERIAL=false FLUSH=true CHANNEL_CHECKS=false,$(MODEL_TRACE_OPTIONS),the newest copy of every vector is kept)
	$(call model_run,messages_without_overwrite_entry,$(MODEL_MESSAGES),OVERWRITE_ENTRY=false CHANNEL_CHECKS=false,$(MODEL_TRACE_OPTIONS),read returns the last write ordered before it)
	$(call model_run,messages_without_chunk_requested,$(MODEL_MESSAGES),CHUNK_REQUESTED=false CHANNEL_CHECKS=false,$(MODEL_TRACE_OPTIONS),every chunk has exactly one owner)
	$(call model_run,messages_without_pin,$(MODEL_MESSAGES),PIN_LIVE_VECTOR=false CHANNEL_CHECKS=false,$(MODEL_TRACE_OPTIONS),chunk grant for a vector that is not cached)
	$(call model_run,messages_without_pattern_one_index,$(MODEL_MESSAGES),PATTERN_ONE_INDEX=false CHANNEL_CHECKS=false,$(MODEL_TRACE_OPTIONS),every line holds the last write ordered to it)
	$(call model_run,messages_without_writeback_hold_single_access,$(MODEL_MESSAGES),WRITEBACK_HOLD=false,$(MODEL_TRACE_OPTIONS),at most one media access per address is in flight)
	$(call model_run,messages_short_media_channel,$(MODEL_MESSAGES),MEDIA_SLOTS=3,$(MODEL_TRACE_OPTIONS),every channel has room for the next step)
	$(call model_run,messages_one_chunk_deadlock,$(MODEL_MESSAGES),CHUNKS=1,$(MODEL_TRACE_OPTIONS),deadlock)
	$(call model_run,messages_one_chunk_progress,$(MODEL_MESSAGES),CHUNKS=1 HOST_SLOTS=1,$(MODEL_RUN_OPTIONS) --deadlock-detection off,every outstanding request can complete)

model-pipeline: model-tools
	$(call model_run,pipeline,$(MODEL_PIPELINE),,$(MODEL_PIPELINE_OPTIONS),)
	$(call model_run,pipeline_without_whole_vector_bypass,$(MODEL_PIPELINE),WHOLE_VECTOR_BYPASS=false,$(MODEL_PIPELINE_TRACE),pattern read returns a stale value)
	$(call model_run,pipeline_without_whole_vector_bypass_writes,$(MODEL_PIPELINE),WHOLE_VECTOR_BYPASS=false HOST_READS=false,$(MODEL_PIPELINE_TRACE),every line reads as the reference memory)
	$(call model_run,pipeline_without_bypass,$(MODEL_PIPELINE),BYPASS=false,$(MODEL_PIPELINE_TRACE),every line reads as the reference memory)
	$(call model_run,pipeline_without_stall,$(MODEL_PIPELINE),STALL=false,$(MODEL_PIPELINE_TRACE),ops between read and write of the set are of one page)
	$(call model_run,pipeline_without_squash,$(MODEL_PIPELINE),SQUASH=false,$(MODEL_PIPELINE_TRACE),writes to a page performed out of order)
	$(call model_run,pipeline_without_writeback_hold,$(MODEL_PIPELINE),WRITEBACK_HOLD=false,$(MODEL_PIPELINE_TRACE),no fill of a page while its writeback is at media)
	$(call model_run,pipeline_without_fill_pending_wait,$(MODEL_PIPELINE),FILL_PENDING_WAIT=false,$(MODEL_PIPELINE_TRACE),read of undefined value)
	$(call model_run,pipeline_without_chunk_requested,$(MODEL_PIPELINE),CHUNK_REQUESTED=false,$(MODEL_PIPELINE_TRACE),second chunk granted to one page)
	$(call model_run,pipeline_without_allocation_match,$(MODEL_PIPELINE),ALLOCATION_MATCH=false,$(MODEL_PIPELINE_TRACE),at most one media access per line)
	$(call model_run,pipeline_without_pin_held_ways,$(MODEL_PIPELINE),PIN_HELD_WAYS=false,$(MODEL_PIPELINE_TRACE),every line reads as the reference memory)
	$(call model_run,pipeline_without_dictionary_check,$(MODEL_PIPELINE),DICTIONARY_CHECK=false,$(MODEL_PIPELINE_TRACE),pattern read returns a stale value)
