# Rancagua-BIT: RTL to placed design, sign-off and models
SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/rancagua_bit.toml

.PHONY: test model early signoff signoff-command check-floorplan-final check-scan-final

# CI TEST COMMAND
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# FLOW STAGES
-include flow/Makefile.flow

# PROJECT CHECKS
include scripts/checks.mk

# HAND-OFF VIEWS AND THE LATE CHANGE
-include flow/views.mk
-include eco/eco.mk
-include eco/stage.mk

# MODELS
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -f model/model.mk model

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: $(BUILD)/rancagua_bit/3_place.odb
	signoff run $(CONFIG) --early $<

# FULL SIGN-OFF
# The flow to GDS and the hand-off views, then the sign-off command on every check and the
# project's scripts on the final database, side by side, each with its log in
# $(BUILD)/signoff_steps.
# Every step runs, and the target fails if any step failed.
SIGNOFF_THREADS ?= 8
SIGNOFF_STEPS = signoff-command scan-shift xcheck xcheck-netlist clock-check vt-share check-floorplan-final check-scan-final \
  liberty-check

signoff:
	@$(MAKE) --no-print-directory finish
	@$(MAKE) --no-print-directory views
	@$(MAKE) --no-print-directory check-cells
	@mkdir -p $(BUILD)/signoff_steps; \
	for step in $(SIGNOFF_STEPS); do \
	  ( $(MAKE) --no-print-directory $$step XCHECK_NETLIST=$(BUILD)/rancagua_bit/final.odb > $(BUILD)/signoff_steps/$$step.log 2>&1; \
	    echo $$? > $(BUILD)/signoff_steps/$$step.status ) & \
	done; \
	wait; \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  grep -E "^(SIGNOFF|PASS|FAIL|ERROR|N/A|figures|[a-z_]+: (pass|PASS|FAIL)|[A-Z ]+ (PASS|FAIL)|check_floorplan: (FAIL|all)|check_scan: (PASS|FAIL)|vt_share: (pass|FAIL)|scan_shift: (final|FAIL)|xcheck: .*(PASS|FAIL)|clock_check: FAIL)" $(BUILD)/signoff_steps/$$step.log; \
	  [ "$$(cat $(BUILD)/signoff_steps/$$step.status)" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-command:
	signoff run $(CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/rancagua_bit $(SIGNOFF_ARGS)

check-floorplan-final:
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/rancagua_bit/final.odb

check-scan-final:
	@$(MAKE) --no-print-directory check-scan SCAN_DB=$(BUILD)/rancagua_bit/final.odb SCAN_ORDER=$(BUILD)/rancagua_bit/scan_chains_final.tsv
