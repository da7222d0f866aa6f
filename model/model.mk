MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS := 300
# a model may be run again with constants set, as NAME:CONSTANT=VALUE+CONSTANT=VALUE
MODELS := l1d_protocol l1d_pipeline l1d_replay l1d_replay:ENTRIES=1

# each variant turns the named constants over and must end in a counterexample
MODEL_FAULTS := \
  l1d_protocol:FIX_WAKE_AFTER_RESPONSE \
  l1d_protocol:FIX_REPLAY_ON_VICTIM \
  l1d_pipeline:FIX_READ_WAITS_FOR_STORE \
  l1d_pipeline:FIX_MOVE_VICTIM \
  l1d_pipeline:FIX_HELD_WAYS \
  l1d_pipeline:FIX_SAME_SET_STALL+FIX_HELD_REVERSE \
  l1d_pipeline:TAG_CLEAR_AT_CHOICE \
  l1d_pipeline:FIX_HELD_SOURCES \
  l1d_pipeline:FIX_HELD_REVERSE \
  l1d_pipeline:FIX_STALE_VIEW \
  l1d_pipeline:FIX_WRITE_WAITS_FOR_LOAD \
  l1d_pipeline:TAG_CLEAR_AT_CHOICE+FIX_HELD_SOURCES+FIX_HELD_REVERSE+FIX_STALE_VIEW+FIX_WRITE_WAITS_FOR_LOAD \
  l1d_replay:FIX_DROP_AT_WAKE \
  l1d_replay:FIX_NO_FORWARD_AT_WAKE \
  l1d_replay:FIX_RESTART_ON_FILLS

# the verifier's thread count is fixed when its C is generated
model_verifier = rumur --quiet --threads $(MODEL_THREADS) --output $(1).c $(1).m && \
  cc -O2 -mcx16 -o $(1) $(1).c -lpthread

.PHONY: model model-faults model-checker

model-checker:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur not found (Debian package rumur)"; exit 1; }

model: model-checker
	@mkdir -p $(MODEL_DIR)
	@status=0; for model in $(MODELS); do \
	  source=$${model%%:*}; name=$$(echo $$model | tr ':=+' '---'); \
	  cp model/$$source.m $(MODEL_DIR)/$$name.m; \
	  if [ "$$model" != "$$source" ]; then \
	    for setting in $$(echo $${model#*:} | tr '+' ' '); do \
	      sed -i "s/^  $${setting%%=*}: .*;/  $${setting%%=*}: $${setting#*=};/" $(MODEL_DIR)/$$name.m; \
	    done; \
	    if cmp -s model/$$source.m $(MODEL_DIR)/$$name.m; then echo "FAIL $$name: no constant changed"; status=1; continue; fi; \
	  fi; \
	  $(call model_verifier,$(MODEL_DIR)/$$name) || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$$name.log); \
	  if [ $$result -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict $$name: $$states, $$seconds s ($(MODEL_DIR)/$$name.log)"; \
	done; exit $$status

model-faults: model-checker
	@mkdir -p $(MODEL_DIR)/faults
	@status=0; for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; flags=$${fault#*:}; variant=$$name-$$(echo $$flags | tr '+' '-'); \
	  for flag in $$(echo $$flags | tr '+' ' '); do \
	    printf 's/^  %s: true;/  %s: FLIP;/\ns/^  %s: false;/  %s: true;/\ns/^  %s: FLIP;/  %s: false;/\n' \
	      $$flag $$flag $$flag $$flag $$flag $$flag; \
	  done > $(MODEL_DIR)/faults/$$variant.sed; \
	  sed -f $(MODEL_DIR)/faults/$$variant.sed model/$$name.m > $(MODEL_DIR)/faults/$$variant.m || exit 1; \
	  if cmp -s model/$$name.m $(MODEL_DIR)/faults/$$variant.m; then echo "FAIL $$variant: no constant changed"; status=1; continue; fi; \
	  $(call model_verifier,$(MODEL_DIR)/faults/$$variant) || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/faults/$$variant > $(MODEL_DIR)/faults/$$variant.log 2>&1; result=$$?; \
	  found=$$(awk '/error trace for the error/ { take = 1; next } take && NF { sub(/^[ \t]+/, ""); print; exit }' \
	    $(MODEL_DIR)/faults/$$variant.log); \
	  if [ $$result -eq 1 ] && [ -n "$$found" ]; then echo "PASS $$variant: $$found"; \
	  else echo "FAIL $$variant: no counterexample (exit $$result)"; status=1; fi; \
	done; exit $$status
