MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Restored at the end, so that including this file leaves the default goal alone
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_NAMES := read_order response_loop
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering --pack-state off --set-capacity 1073741824
MODEL_CFLAGS := -std=c11 -O2 -mcx16

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@.c $<
	$(CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# Both models run even when the first fails, and a model that runs out of time fails
.PHONY: model
model: $(MODEL_VERIFIERS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -n 1); \
	  if [ $$result -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "model $$name: pass, $$states, $$seconds s"; \
	  else \
	    echo "model $$name: FAIL (exit $$result), $$seconds s, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
