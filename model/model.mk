# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off
MODEL_CFLAGS := -O2 -mcx16

# A run is named after its log. Its arguments are the model, the sed edit of its switches, and either
# pass or the assertion text that the run must stop on. A variant that passes fails the target.
define model_run
$(MODEL_BUILD)/$(1).result: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' model/$(2).m > $(MODEL_BUILD)/$(1).m
	rumur $(RUMUR_FLAGS) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log | head -1); \
	if [ '$(4)' = pass ]; then \
	  if [ $$$$status -eq 0 ] && grep -aq 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    result=PASS; else result=FAIL; fi; \
	else \
	  if [ $$$$status -ne 0 ] && [ $$$$status -ne 124 ] && grep -aqF '$(4)' $(MODEL_BUILD)/$(1).log; then \
	    result=PASS; else result=FAIL; fi; \
	fi; \
	echo "$(1) $$$$result status=$$$$status states=$$$$states seconds=$$$$seconds" | tee $(MODEL_BUILD)/$(1).result; \
	[ $$$$result = PASS ]
endef

MODEL_RUNS := messages_resets messages_steady messages_one_lap messages_overlap_reset messages_epoch_wrap \
	pipeline pipeline_one_lap pipeline_no_match_latch

$(eval $(call model_run,messages_resets,zns_messages,s/^  RESETS: .*;/  RESETS: true;/,pass))
$(eval $(call model_run,messages_steady,zns_messages,s/^  RESETS: .*;/  RESETS: false;/,pass))
$(eval $(call model_run,messages_one_lap,zns_messages,s/^  RESETS: .*;/  RESETS: false;/; s/^  LAP_BITS: 2;/  LAP_BITS: 1;/,read served before an earlier))
$(eval $(call model_run,messages_overlap_reset,zns_messages,s/^  OVERLAP_IS_POWER_ON: false;/  OVERLAP_IS_POWER_ON: true;/,completion with none owed in its epoch))
$(eval $(call model_run,messages_epoch_wrap,zns_messages,s/^  EPOCH_GUARD: true;/  EPOCH_GUARD: false;/,completion from before the core reset accepted))
$(eval $(call model_run,pipeline,zns_pipeline,,pass))
$(eval $(call model_run,pipeline_one_lap,zns_pipeline,s/^  LAP_BITS: 2;/  LAP_BITS: 1;/,read passed an earlier))
$(eval $(call model_run,pipeline_no_match_latch,zns_pipeline,s/^  MATCH_LATCH: true;/  MATCH_LATCH: false;/,read held on a write that has already retired))

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).result)
	@cat $^
