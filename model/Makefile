# Protocol models

SHELL := /bin/bash
MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(MODEL_DIR)/../build/model
RUMUR ?= rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
LIMIT := 300
MODELS := ownership lane_pipeline

# Variants that undo one rule each, with the error that must stop them
OWNERSHIP_MUTANTS := \
  1:0:1:writes_of_one_queue_pair_out_of_order \
  2:2:0:writes_of_one_queue_pair_out_of_order \
  3:1:0:writes_of_one_queue_pair_out_of_order \
  4:0:0:fragment_placed_through_another_queue_pair \
  5:2:0:a_waiting_lookup_waits_on_a_busy_slot \
  6:0:0:deadlock
LANE_MUTANTS := \
  1:cursor_value_wrong \
  2:merge_used_stale_residue \
  3:read_of_undefined_value \
  4:a_held_line_waits_only_for_a_follower \
  5:byte_enabled_that_memory_already_holds \
  6:two_lines_at_the_merge_stage \
  7:merge_used_stale_residue

.PHONY: all mutants check clean $(MODELS)

all: $(MODELS)

check: all mutants

$(BUILD):
	mkdir -p $@

# Generate, compile and run one model, failing on an error, a deadlock or the time limit
$(MODELS): | $(BUILD)
	@echo "model $@: generating the verifier"
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$@.c $(MODEL_DIR)/$@.m
	@echo "model $@: compiling"
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model $@: checking with $(THREADS) threads, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ 2>&1 | tee $(BUILD)/$@.log; \
	status=$${PIPESTATUS[0]}; \
	end=$$(date +%s); \
	echo "model $@: exit $$status after $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "model $@: FAIL, ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $@: FAIL"; exit 1; fi; \
	if ! grep -q "No error found" $(BUILD)/$@.log; then echo "model $@: FAIL, no verdict"; exit 1; fi; \
	echo "model $@: PASS"

# Every variant must be stopped by its own error
mutants: | $(BUILD)
	@set -e; for spec in $(OWNERSHIP_MUTANTS); do \
	  variant=$${spec%%:*}; rest=$${spec#*:}; scenario=$${rest%%:*}; rest=$${rest#*:}; \
	  invalidate=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr _ ' '); \
	  name=ownership_variant$$variant; \
	  echo "mutant $$name: expecting \"$$expect\""; \
	  sed -e "s/^  VARIANT: 0;/  VARIANT: $$variant;/" \
	      -e "s/^  ONLY_SCENARIO: 3;/  ONLY_SCENARIO: $$scenario;/" \
	      -e "s/^  INVALIDATE: 1;/  INVALIDATE: $$invalidate;/" \
	      $(MODEL_DIR)/ownership.m > $(BUILD)/$$name.m; \
	  $(RUMUR) --quiet --threads 1 --deadlock-detection stuck --output $(BUILD)/$$name.c $(BUILD)/$$name.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
	  if timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then echo "mutant $$name: FAIL, not caught"; exit 1; fi; \
	  if ! grep -q "$$expect" $(BUILD)/$$name.log; then echo "mutant $$name: FAIL, caught by another check"; exit 1; fi; \
	  echo "mutant $$name: caught"; \
	done; \
	for spec in $(LANE_MUTANTS); do \
	  variant=$${spec%%:*}; expect=$$(echo $${spec#*:} | tr _ ' '); \
	  name=lane_pipeline_variant$$variant; \
	  echo "mutant $$name: expecting \"$$expect\""; \
	  sed -e "s/^  VARIANT: 0;/  VARIANT: $$variant;/" $(MODEL_DIR)/lane_pipeline.m > $(BUILD)/$$name.m; \
	  $(RUMUR) --quiet --threads 1 --deadlock-detection stuck --output $(BUILD)/$$name.c $(BUILD)/$$name.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
	  if timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then echo "mutant $$name: FAIL, not caught"; exit 1; fi; \
	  if ! grep -q "$$expect" $(BUILD)/$$name.log; then echo "mutant $$name: FAIL, caught by another check"; exit 1; fi; \
	  echo "mutant $$name: caught"; \
	done

clean:
	rm -rf $(BUILD)
