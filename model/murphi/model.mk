# Protocol model checks

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16

# Check one model run.
# Arguments: run name, model file, constant edits (NAME=VALUE), threads,
# expected error ("" for a run that must find none).
# A negative run passes only when it stops on its own error, so a crash or a
# time-out fails whichever kind of run it is.
define model_run
	@run=$(abspath $(MODEL_BUILD))/$(1); \
	echo "model: $(1)"; \
	cp $(MODEL_DIR)/$(2).m $$run.m || exit 1; \
	for edit in $(3); do \
	  name=$${edit%%=*}; value=$${edit#*=}; \
	  grep -q "^  $$name: " $$run.m || { echo "model: $(1): FAIL, no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $$run.m; \
	done; \
	$(RUMUR) --quiet --deadlock-detection stuck --pack-state off --threads $(4) $$run.m --output $$run.c || exit 1; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$run $$run.c -lpthread || exit 1; \
	status=0; \
	timeout $(MODEL_TIMEOUT) $$run > $$run.log 2>&1 || status=$$?; \
	summary=$$(grep -E "^[[:space:]]*[0-9]+ states, " $$run.log | tr -s ' \t' ' '); \
	if [ -z "$(5)" ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $$run.log; then \
	    echo "model: $(1): pass,$$summary"; \
	  else \
	    echo "model: $(1): FAIL (exit $$status), see $$run.log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 1 ] && grep -qF "$(5)" $$run.log; then \
	    echo "model: $(1): counterexample found as expected ($(5)),$$summary"; \
	  else \
	    echo "model: $(1): FAIL, expected \"$(5)\" (exit $$status), see $$run.log"; exit 1; \
	  fi; \
	fi
endef

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "model: FAIL, $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_run,sac_messages,sac_messages,,$(MODEL_THREADS),)
	$(call model_run,sac_pipeline,sac_pipeline,,$(MODEL_THREADS),)
	$(call model_run,sac_pipeline_two_cores,sac_pipeline,CORES=2 TOKENS=1 WATCH_LINE=0,$(MODEL_THREADS),)
	$(call model_run,sac_messages_no_rule1,sac_messages,KEEP_RULE1=0,1,snoop released before an older stash completed)
	$(call model_run,sac_messages_no_rule2,sac_messages,KEEP_RULE2=0,1,older write lands after a newer one)
	$(call model_run,sac_pipeline_no_mask,sac_pipeline,KEEP_MASK=0,1,token count wraps)
	$(call model_run,sac_pipeline_no_token_correction,sac_pipeline,KEEP_TOKEN_CORRECTION=0,1,token count wraps)
	$(call model_run,sac_pipeline_no_count_correction,sac_pipeline,KEEP_COUNT_CORRECTION=0,1,stash leaves ahead of an older deferred request)
	$(call model_run,sac_pipeline_no_tracker_correction,sac_pipeline,KEEP_TRACKER_CORRECTION=0,1,tracker entry used twice)
	@echo "model: all runs as expected"
