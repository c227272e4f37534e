# Rancagua-BIT: RTL to placed design, sign-off and models
SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/rancagua_bit.toml

.PHONY: test model early signoff signoff-released signoff-1g signoff-frozen signoff-eco signoff-command eco-signoff-command check-floorplan-final \
  check-pins-final check-scan-final grade-test grade-synth grade-place grade-finish grade-flow-ci grade-check-pins grade-check-pins-bad \
  grade-check-floorplan grade-early grade-signoff-command grade-clock-check grade-check-pins-final \
  grade-check-floorplan-final grade-views grade-liberty-check grade-scan-shift grade-xcheck grade-xcheck-netlist \
  grade-pointer-settle grade-vt-share grade-check-scan

# CI TEST COMMAND
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# FLOW STAGES
-include flow/Makefile.flow

# PROJECT CHECKS
include scripts/checks.mk
include scripts/settle.mk
include scripts/power_up.mk

# HAND-OFF VIEWS AND THE LATE CHANGE
-include flow/views.mk
-include eco/eco.mk
-include eco/stage.mk
-include eco/xcheck.mk
-include eco/bench_cases.mk
-include tests/latency_limit/latency_limit.mk
include tests/ahb_ctrl/ahb_ctrl.mk
-include eco/metal/metal.mk
include scripts/reset_sweep/reset_sweep.mk
include scripts/release/release.mk

# THE 1 GHZ GRADE
# The changed design's RTL on the released outline and pins with bus_clk at 1 GHz. Its flow
# is the released one with GRADE=1g (flow/grades.mk), on its own pinned thread count.
GRADE_CONFIG := signoff/rancagua_bit_1g.toml

grade-test:
	@$(MAKE) --no-print-directory eco-rtl eco-tb
	signoff run $(GRADE_CONFIG) --only lock,design,bench -D build=$(BUILD) --out $(BUILD)/signoff/rancagua_bit_1g_test

grade-synth grade-place grade-finish grade-flow-ci grade-check-pins grade-check-pins-bad grade-check-floorplan:
	@$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) GRADE=1g

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(BUILD)/rancagua_bit_1g/3_place.odb -D build=$(BUILD)

# MODELS
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -f model/model.mk model

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: $(BUILD)/rancagua_bit/3_place.odb
	signoff run $(CONFIG) --early $<

# FULL SIGN-OFF
# All three designs. The frozen flow runs to GDS. Then, side by side, the frozen design's views
# and checks, and the late change's ECO stage on the frozen final database followed by the
# changed design's views and checks. The 1 GHz grade runs from RTL to GDS beside all of it on
# its own thread count, followed by its checks. Each check is the sign-off command on every
# check, or one of the project's scripts, with its log and exit status in $(BUILD)/signoff_steps,
# $(BUILD)/signoff_steps_eco or $(BUILD)/signoff_steps_1g. Every step runs, and the target fails
# if any step failed.
SIGNOFF_THREADS ?= 8
ECO_CONFIG := signoff/rancagua_bit_eco.toml
SIGNOFF_STEPS = signoff-command scan-shift xcheck xcheck-netlist pointer-settle clock-check vt-share check-floorplan-final \
  check-scan-final check-pins-final liberty-check reset-sweep power-up power-up-bad
ECO_SIGNOFF_STEPS = eco-signoff-command eco-scan-shift eco-xcheck eco-xcheck-netlist eco-clock-check eco-vt-share \
  eco-pointer-settle eco-check-floorplan eco-check-scan eco-check-pins eco-liberty-check eco-reset-sweep
STEP_LINES = ^(SIGNOFF|PASS|FAIL|ERROR|N/A|figures|[a-z_]+: (pass|PASS|FAIL)|[A-Z ]+ (PASS|FAIL)|check_floorplan: (FAIL|all)|check_scan: (PASS|FAIL)|vt_share: (pass|FAIL)|scan_shift: (final|FAIL)|xcheck: .*(PASS|FAIL)|clock_check: FAIL)

# run_steps FOLDER STEP...: the steps side by side, then each one's lines and status
RUN_STEPS = run_steps() { \
  dir=$$1; shift; mkdir -p $$dir; \
  for step in "$$@"; do \
    ( $(MAKE) --no-print-directory $$step XCHECK_NETLIST=$(BUILD)/rancagua_bit/final.odb > $$dir/$$step.log 2>&1; \
      echo $$? > $$dir/$$step.status ) & \
  done; \
  wait; \
  failed=""; \
  for step in "$$@"; do \
    echo "=== $$step"; \
    grep -E "$(STEP_LINES)" $$dir/$$step.log; \
    [ "$$(cat $$dir/$$step.status)" = 0 ] || failed="$$failed $$step"; \
  done; \
  if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; return 1; fi; \
  echo "make signoff: every step passed in $$dir"; \
}

signoff:
	@$(MAKE) --no-print-directory eco-rtl eco-tb
	@mkdir -p $(BUILD)/signoff_steps_1g; \
	( $(MAKE) --no-print-directory signoff-1g > $(BUILD)/signoff_steps_1g/grade.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_steps_1g/grade.status ) & \
	grade=$$!; \
	$(MAKE) --no-print-directory signoff-released; released=$$?; \
	wait $$grade; \
	echo "=== 1 GHz grade"; \
	cat $(BUILD)/signoff_steps_1g/grade.log | grep -vE "^\[INFO" | tail -60; \
	[ $$released = 0 ] && [ "$$(cat $(BUILD)/signoff_steps_1g/grade.status)" = 0 ] || { echo "make signoff: FAIL"; exit 1; }; \
	echo "make signoff: all three designs passed every step"

signoff-released:
	@$(MAKE) --no-print-directory finish
	@$(MAKE) --no-print-directory check-cells
	@mkdir -p $(BUILD)/signoff_steps; \
	( $(MAKE) --no-print-directory eco-stage > $(BUILD)/signoff_steps/eco-stage.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_steps/eco-stage.status; \
	  if [ "$$(cat $(BUILD)/signoff_steps/eco-stage.status)" = 0 ]; then \
	    $(MAKE) --no-print-directory signoff-eco > $(BUILD)/signoff_steps/signoff-eco.log 2>&1; \
	    echo $$? > $(BUILD)/signoff_steps/signoff-eco.status; \
	  fi ) & \
	eco=$$!; \
	echo "=== frozen design"; \
	$(MAKE) --no-print-directory signoff-frozen; frozen=$$?; \
	wait $$eco; \
	echo "=== ECO"; \
	if [ "$$(cat $(BUILD)/signoff_steps/eco-stage.status)" = 0 ]; then \
	  grep -E "^(cone_diff|patch: [0-9]|change|eco_route|# )" $(BUILD)/signoff_steps/eco-stage.log; \
	  cat $(BUILD)/signoff_steps/signoff-eco.log; \
	  changed=$$(cat $(BUILD)/signoff_steps/signoff-eco.status); \
	else \
	  tail -20 $(BUILD)/signoff_steps/eco-stage.log; echo "make signoff: FAIL, the ECO stage failed"; changed=1; \
	fi; \
	[ $$frozen = 0 ] && [ "$$changed" = 0 ] || { echo "make signoff: FAIL in the released designs"; exit 1; }; \
	echo "make signoff: both released designs passed every step"

# The grade's flow to GDS, its views, then every project step that the released designs have,
# pointed at the grade's final database, views and constraints (constraints/1g)
GRADE_RESULTS = $(BUILD)/rancagua_bit_1g
GRADE_VIEWS = $(BUILD)/views_1g
GRADE_XCHECK_ARGUMENTS = --build $(BUILD) --design design_1g.json --folder xcheck_1g --status-reads 16 --bus-start 4
GRADE_SIGNOFF_STEPS = grade-signoff-command grade-scan-shift grade-xcheck grade-xcheck-netlist grade-pointer-settle \
  grade-clock-check grade-vt-share grade-check-pins-final grade-check-floorplan-final grade-check-scan grade-liberty-check \
  latency-limit grade-reset-sweep
signoff-1g:
	@$(MAKE) --no-print-directory grade-finish
	@$(MAKE) --no-print-directory grade-views
	@$(RUN_STEPS); run_steps $(BUILD)/signoff_steps_1g $(GRADE_SIGNOFF_STEPS)

grade-views grade-liberty-check:
	@$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) GRADE=1g

grade-scan-shift:
	@$(MAKE) --no-print-directory scan-shift BUILD=$(GRADE_RESULTS) SCAN_SHIFT_DB=$(GRADE_RESULTS)/final.odb \
	  SCAN_SHIFT_CHAINS=$(GRADE_RESULTS)/scan_chains_final.tsv

# Four-state simulation of the grade's RTL (the changed design's) and of its final netlist, at the
# grade's periods, which xcheck.py reads from the design file
grade-xcheck: $(ECO_RTL)/.applied
	@python3 scripts/xcheck/xcheck.py $(GRADE_XCHECK_ARGUMENTS) --name grade_rtl

grade-xcheck-netlist: check-cells
	@test -f $(GRADE_RESULTS)/final.odb || { echo "xcheck: FAIL, no database $(GRADE_RESULTS)/final.odb"; exit 1; }
	@mkdir -p $(BUILD)/xcheck_1g
	@SCAN_DB=$(GRADE_RESULTS)/final.odb SCAN_NETLIST=$(BUILD)/xcheck_1g/netlist.v $(CHECK_OPENROAD) scripts/scan_shift/write_netlist.tcl \
	  > $(BUILD)/xcheck_1g/write_netlist.log 2>&1 || { cat $(BUILD)/xcheck_1g/write_netlist.log; exit 1; }
	@python3 scripts/xcheck/xcheck.py $(GRADE_XCHECK_ARGUMENTS) --name grade_netlist --netlist $(BUILD)/xcheck_1g/netlist.v \
	  --cells $(CHECK_CELLS)

grade-pointer-settle:
	$(call pointer_settle,grade,$(GRADE_RESULTS)/final.odb,$(GRADE_VIEWS)/rancagua_bit_SS.spef,SETTLE_SDC_DIR=constraints/1g)

grade-vt-share:
	@$(MAKE) --no-print-directory vt-share BUILD=$(GRADE_RESULTS) VT_SHARE_DB=$(GRADE_RESULTS)/final.odb

grade-check-scan:
	@$(MAKE) --no-print-directory check-scan GRADE=1g SCAN_DB=$(GRADE_RESULTS)/final.odb \
	  SCAN_ORDER=$(GRADE_RESULTS)/scan_chains_final.tsv

grade-signoff-command:
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) -j $(GRADE_THREADS) --out $(BUILD)/signoff/rancagua_bit_1g $(SIGNOFF_ARGS)

grade-clock-check:
	@$(MAKE) --no-print-directory clock-check GRADE=1g

grade-check-pins-final:
	@$(MAKE) --no-print-directory check-pins GRADE=1g PINS_DB=$(BUILD)/rancagua_bit_1g/final.odb

grade-check-floorplan-final:
	@$(MAKE) --no-print-directory check-floorplan GRADE=1g CHECK_DB=$(BUILD)/rancagua_bit_1g/final.odb

signoff-frozen:
	@$(MAKE) --no-print-directory views
	@$(RUN_STEPS); run_steps $(BUILD)/signoff_steps $(SIGNOFF_STEPS)

signoff-eco:
	@$(MAKE) --no-print-directory eco-rtl eco-tb
	@$(MAKE) --no-print-directory eco-views
	@$(RUN_STEPS); run_steps $(BUILD)/signoff_steps_eco $(ECO_SIGNOFF_STEPS)

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-command:
	signoff run $(CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/rancagua_bit $(SIGNOFF_ARGS)

eco-signoff-command:
	signoff run $(ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/rancagua_bit_eco $(SIGNOFF_ARGS)

check-floorplan-final:
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/rancagua_bit/final.odb SPARES_REF_DB=$(BUILD)/rancagua_bit/3_place.odb
	@$(MAKE) --no-print-directory check-floorplan-spares-bad SPARES_BAD_DB=$(BUILD)/rancagua_bit/final.odb

# Release 1.2's pins and die. The grade keeps release 1.2's views byte for byte, and its abstract's
# pins equal the released designs' (release-8), so its LEF stands for release 1.2's pins.
RELEASED_PINS_LEF = views/1g/rancagua_bit.lef
check-pins-final:
	@$(MAKE) --no-print-directory check-pins PINS_DB=$(BUILD)/rancagua_bit/final.odb PINS_LEF=$(RELEASED_PINS_LEF)
	@$(MAKE) --no-print-directory check-pins-lef PINS_CHECK_LEF=$(BUILD)/views/rancagua_bit.lef PINS_LEF=$(RELEASED_PINS_LEF)

check-scan-final:
	@$(MAKE) --no-print-directory check-scan SCAN_DB=$(BUILD)/rancagua_bit/final.odb SCAN_ORDER=$(BUILD)/rancagua_bit/scan_chains_final.tsv
