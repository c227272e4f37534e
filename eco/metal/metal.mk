# METAL-ONLY CHANGE: TRIAL ON THE CHANGED DESIGN'S ROUTED DATABASE
BUILD ?= build
FLOW_SDC ?= constraints/func.sdc
PYTHON_EXE ?= python3
METAL = $(BUILD)/metal_trial
METAL_START ?= $(BUILD)/rancagua_bit_eco
METAL_OLD_SYNTH ?= $(BUILD)/rancagua_bit_eco/synth.v
METAL_THREADS ?= 4
METAL_PATCHES = $(sort $(wildcard eco/rtl/*.patch)) $(sort $(wildcard eco/metal/rtl/*.patch))
METAL_MAKEFILES ?= $(firstword $(MAKEFILE_LIST))
METAL_MAKE = $(MAKE) --no-print-directory $(addprefix -f ,$(METAL_MAKEFILES))

METAL_ENV = set -eo pipefail; . $(METAL)/start/orfs.env; . $(METAL)/start/late.env; \
  export FLOW_THREADS=$(METAL_THREADS) FLOW_SDC=$(FLOW_SDC) PYTHON_EXE=$(PYTHON_EXE) METAL_GATES=eco/metal/gates.tsv
METAL_OPENROAD = openroad -exit -no_init -threads $(METAL_THREADS)

.PHONY: metal-trial metal-start metal-rtl metal-synth metal-cones metal-connect metal-route metal-check \
  metal-timing metal-gds metal-bad

metal-trial: metal-start
	@$(METAL_MAKE) $(METAL)/report.txt
	@cat $(METAL)/report.txt

# START
# The routed database, its GDS, its flow settings and the synthesized netlist that the new RTL
# is compared with are copied in, and taken again when the originals are newer or come from
# elsewhere. They are no prerequisites, so that this file never starts the change's own flow.
METAL_START_FILES = $(METAL_START)/final.odb $(METAL_START)/final.gds $(METAL_START)/orfs.env $(METAL_START)/late.env

metal-start:
	@mkdir -p $(METAL)/start
	@for file in $(METAL_START_FILES) $(METAL_OLD_SYNTH); do \
	  test -f $$file || { echo "metal-start: FAIL, $$file not found"; exit 1; }; \
	done
	@sources="$(abspath $(METAL_START_FILES) $(METAL_OLD_SYNTH))"; \
	if [ "$$(cat $(METAL)/start/sources 2>/dev/null)" != "$$sources" ]; then rm -f $(METAL)/start/*; fi; \
	for file in $(METAL_START_FILES) $(METAL_OLD_SYNTH); do \
	  copy=$(METAL)/start/$$(basename $$file); \
	  [ $$file = $(METAL_OLD_SYNTH) ] && copy=$(METAL)/start/old_synth.v; \
	  if [ ! -f $$copy ] || [ $$file -nt $$copy ]; then cp -p $$file $$copy; echo "metal-start: $$file copied"; fi; \
	done; \
	echo "$$sources" > $(METAL)/start/sources

# PATCHED RTL
# The late change's patches and then the metal change's, under the rules of eco-rtl
metal-rtl: $(METAL)/rtl/.applied

$(METAL)/rtl/.applied: $(wildcard rtl/*.sv rtl/macros/*.sv) $(METAL_PATCHES) design_eco.json eco/metal/metal.mk
	@test -n "$(wildcard eco/metal/rtl/*.patch)" || { echo "metal-rtl: FAIL, no patch in eco/metal/rtl"; exit 1; }
	@$(MAKE) --no-print-directory -f eco/eco.mk eco-rtl-apply ECO_SOURCE=rtl ECO_TARGET=$(METAL) ECO_PATCHES="$(METAL_PATCHES)"
	@mkdir -p $(METAL)/lint
	@files=$$(jq -r '.files[]' design_eco.json | sed 's|^build/eco/rtl/|$(METAL)/rtl/|'); \
	verilator --lint-only --top-module rancagua_bit $$files > $(METAL)/lint/verilator.log 2>&1; status=$$?; \
	grep -E '^%(Warning|Error)' $(METAL)/lint/verilator.log; \
	if [ $$status -ne 0 ] || grep -qE '^%(Warning|Error)' $(METAL)/lint/verilator.log; then \
	  echo "metal-rtl: FAIL, see $(METAL)/lint/verilator.log"; exit 1; \
	fi; \
	echo "metal-rtl: $(words $(METAL_PATCHES)) patches applied, Verilator lint of $$(echo $$files | wc -w) files passes"
	@touch $@

# SYNTHESIS
# The frozen settings, as in eco-synth, on the patched copy
metal-synth: $(METAL)/synth/metal_synth.v

$(METAL)/synth/metal_synth.v: $(METAL)/rtl/.applied design_eco.json flow/config.mk flow/rbit_clock_gate_cell.sv
	@mkdir -p $(METAL)/synth
	@set -eo pipefail; \
	test -n "$(DONT_USE)" || { echo "metal-synth: FAIL, DONT_USE is not set; run it from the Makefile"; exit 1; }; \
	files=$$(jq -r '.files[]' design_eco.json | sed 's|^build/eco/rtl/rbit_clock_gate.sv$$|flow/rbit_clock_gate_cell.sv|; s|^build/eco/rtl/|$(METAL)/rtl/|' | tr '\n' ' '); \
	case " $$files " in *"/eco/rtl/"*) echo "metal-synth: FAIL, a file outside the patched copy in $$files"; exit 1;; esac; \
	orfs="$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk DESIGN_JSON=design_eco.json \
	  SDC_FILE=constraints/func.sdc WORK_HOME=$(abspath $(METAL))/synth/orfs NUM_CORES=$(METAL_THREADS)"; \
	netlist=$(abspath $(METAL))/synth/orfs/results/asap7/rancagua_bit/base/1_2_yosys.v; \
	$$orfs "DONT_USE_CELLS=$(DONT_USE)" "VERILOG_FILES=$$files" clean_synth > /dev/null; \
	/usr/bin/time -f "metal_synth: %e s, peak memory %M KB" \
	  $$orfs "DONT_USE_CELLS=$(DONT_USE)" "VERILOG_FILES=$$files" $$netlist > $(METAL)/synth/synth.log 2>&1; \
	grep '^metal_synth:' $(METAL)/synth/synth.log; \
	cp $$netlist $@

# CHANGED CONES
# Both syntheses and the start database as tables of connections. Every endpoint of the two
# syntheses is compared by Yosys. The random patterns of the late change's comparison run
# beside it, for the endpoints that read a register renamed by synthesis, and must find no
# endpoint that the proof did not.
metal-cones: $(METAL)/cones/proof.txt

# Arguments: table, netlist or database
define metal_table
$(1): $(2) eco/flow/netlist_table.tcl
	@mkdir -p $$(dir $(1))
	@$$(METAL_ENV); export TABLE_SOURCE=$(2) TABLE_FILE=$(1).part; \
	$$(METAL_OPENROAD) eco/flow/netlist_table.tcl > $(1).log 2>&1 || { tail $(1).log; exit 1; }; \
	mv $(1).part $(1)
endef
$(eval $(call metal_table,$(METAL)/cones/old_synth.tsv,$(METAL)/start/old_synth.v))
$(eval $(call metal_table,$(METAL)/cones/new_synth.tsv,$(METAL)/synth/metal_synth.v))
$(eval $(call metal_table,$(METAL)/cones/start.tsv,$(METAL)/start/final.odb))
$(eval $(call metal_table,$(METAL)/check/result.tsv,$(METAL)/route/metal.odb))

$(METAL)/cones/changed.tsv: $(METAL)/cones/old_synth.tsv $(METAL)/cones/new_synth.tsv eco/metal/cone_proof.py eco/flow/cone_diff.py
	@$(METAL_ENV); cones=$(METAL)/cones; mkdir -p $$cones/compare $$cones/patterns; \
	/usr/bin/time -f "metal_compare: %e s, peak memory %M KB" \
	  python3 eco/metal/cone_proof.py compare $$cones/old_synth.tsv $$cones/new_synth.tsv $$cones/compare $$LIB_FILES $$ADDITIONAL_LIBS \
	  2>&1 | tee $$cones/compare.log; \
	python3 eco/flow/cone_diff.py $$cones/old_synth.tsv $$cones/old_synth.tsv $$cones/new_synth.tsv \
	  $$cones/patterns/plan.tsv $$cones/patterns/report.txt $$LIB_FILES $$ADDITIONAL_LIBS | tee -a $$cones/compare.log; \
	grep -P '^changed\t' $$cones/patterns/report.txt | cut -f2- | sed 's/\\//g' | while read -r role owner pin; do \
	  grep -qP "^changed\tregister\t\Q$$owner\E\t$$pin$$" $$cones/compare/changed.tsv || \
	    { echo "metal-cones: FAIL, the random patterns find $$owner/$$pin changed and the proof does not"; exit 1; }; \
	done; \
	cp $$cones/compare/changed.tsv $@

$(METAL)/cones/proof.txt: $(METAL)/cones/changed.tsv $(METAL)/cones/new_synth.tsv $(METAL)/cones/start.tsv eco/metal/gates.tsv eco/metal/cone_proof.py
	@$(METAL_ENV); mkdir -p $(METAL)/cones/proof; \
	python3 eco/metal/cone_proof.py prove $(METAL)/cones/new_synth.tsv $(METAL)/cones/start.tsv $< $(METAL)/cones/proof \
	  eco/metal/gates.tsv $$LIB_FILES $$ADDITIONAL_LIBS | tee $@.part
	@mv $@.part $@

# SPARES CONNECTED AND ROUTED
metal-connect: $(METAL)/connect/metal_groute.odb
metal-route: $(METAL)/route/metal.odb

$(METAL)/connect/metal_groute.odb: $(METAL)/start/final.odb $(METAL)/cones/proof.txt eco/metal/gates.tsv eco/metal/connect.tcl
	@mkdir -p $(METAL)/connect
	@$(METAL_ENV); export METAL_START=$< METAL_RESULTS=$(METAL)/connect METAL_OUT=$@; \
	/usr/bin/time -f "metal_connect: %e s, peak memory %M KB" $(METAL_OPENROAD) eco/metal/connect.tcl 2>&1 \
	  | tee $(METAL)/connect/connect.log | grep -E '^(connect|metal_|Error|\[ERROR)'

# The change stage's detailed route, with its retries on DRT-1231
$(METAL)/route/metal.odb: $(METAL)/connect/metal_groute.odb eco/flow/route.tcl flow/eco_route.tcl
	@mkdir -p $(METAL)/route/logs $(METAL)/route/reports
	@cp $< $(METAL)/route/metal_groute.odb
	@$(METAL_ENV); export ECO_RESULTS=$(METAL)/route FLOW_RESULTS=$(METAL)/route ECO_OUT=metal; \
	/usr/bin/time -f "metal_route: %e s, peak memory %M KB" $(METAL_OPENROAD) eco/flow/route.tcl 2>&1 \
	  | tee $(METAL)/route/route.log | grep -E '^(eco_route|metal_|Error|\[ERROR)'

# CHECKS
# Base layers: every instance keeps its master, place, orientation and placement status.
# The routed database's cones are proved against the new synthesis once more.
metal-check: $(METAL)/check/base.txt $(METAL)/check/proof.txt

define metal_instances
	@$(METAL_ENV); export INSTANCES_DB=$(1) INSTANCES_TABLE=$(2); $(METAL_OPENROAD) eco/metal/instances.tcl > $(2).log 2>&1 \
	  || { tail $(2).log; exit 1; }
endef

# Arguments: start table, result table, report
define metal_compare_instances
	@test -s $(1) && test -s $(2) || { echo "metal-check: FAIL, an instance table is missing or empty"; exit 1; }
	@if ! diff $(1) $(2) > $(3).diff; then \
	  echo "metal-check: FAIL, $$(grep -c '^<' $(3).diff) instances of the start differ in the result:"; \
	  head -n 6 $(3).diff; exit 1; \
	fi
	@echo "metal-check: PASS, all $$(wc -l < $(1)) instances keep their master, place, orientation and status" | tee $(3)
endef

$(METAL)/check/start_instances.tsv: $(METAL)/start/final.odb eco/metal/instances.tcl
	@mkdir -p $(METAL)/check
	$(call metal_instances,$<,$@)

$(METAL)/check/result_instances.tsv: $(METAL)/route/metal.odb eco/metal/instances.tcl
	@mkdir -p $(METAL)/check
	$(call metal_instances,$<,$@)

$(METAL)/check/base.txt: $(METAL)/check/start_instances.tsv $(METAL)/check/result_instances.tsv
	$(call metal_compare_instances,$(METAL)/check/start_instances.tsv,$(METAL)/check/result_instances.tsv,$@)

$(METAL)/check/proof.txt: $(METAL)/cones/changed.tsv $(METAL)/cones/new_synth.tsv $(METAL)/check/result.tsv eco/metal/cone_proof.py
	@$(METAL_ENV); mkdir -p $(METAL)/check/proof; \
	python3 eco/metal/cone_proof.py prove $(METAL)/cones/new_synth.tsv $(METAL)/check/result.tsv $< $(METAL)/check/proof - \
	  $$LIB_FILES $$ADDITIONAL_LIBS | tee $@.part
	@mv $@.part $@

# TIMING
# Both databases extracted as the change stage extracts, and timed as the finish stage times
metal-timing: $(METAL)/timing/before/timing.tsv $(METAL)/timing/after/timing.tsv

# Arguments: before or after, database
define metal_timing
$(METAL)/timing/$(1)/final.spef: $(2) eco/flow/extract.tcl
	@mkdir -p $(METAL)/timing/$(1)
	@$$(METAL_ENV); export EXTRACT_DB=$(2) EXTRACT_SPEF=$$@; \
	/usr/bin/time -f "metal_extract_$(1): %e s, peak memory %M KB" $$(METAL_OPENROAD) eco/flow/extract.tcl \
	  > $(METAL)/timing/$(1)/extract.log 2>&1 || { tail $(METAL)/timing/$(1)/extract.log; exit 1; }
	@grep '^metal_extract' $(METAL)/timing/$(1)/extract.log

$(METAL)/timing/$(1)/timing.tsv: $(METAL)/timing/$(1)/final.spef $(2) eco/metal/timing.tcl $(FLOW_SDC) eco/metal/gates.tsv
	@$$(METAL_ENV); export TIMING_DB=$(2) TIMING_SPEF=$(METAL)/timing/$(1)/final.spef TIMING_REPORTS=$(METAL)/timing/$(1); \
	/usr/bin/time -f "metal_timing_$(1): %e s, peak memory %M KB" $$(METAL_OPENROAD) eco/metal/timing.tcl \
	  > $(METAL)/timing/$(1)/timing.log 2>&1 || { tail $(METAL)/timing/$(1)/timing.log; exit 1; }
	@test -s $$@ || { echo "metal-timing: FAIL, no timing written for $(1)"; exit 1; }
endef
$(eval $(call metal_timing,before,$(METAL)/start/final.odb))
$(eval $(call metal_timing,after,$(METAL)/route/metal.odb))

# GDS
# Streamed from the routed DEF as the finish stage streams it, and compared with the start's
# GDS layer by layer
metal-gds: $(METAL)/gds/layers.tsv

$(METAL)/gds/metal.gds: $(METAL)/route/metal.odb flow/gds.py
	@mkdir -p $(METAL)/gds
	@$(METAL_ENV); /usr/bin/time -f "metal_gds: %e s, peak memory %M KB" \
	  $(PYTHON_EXE) flow/gds.py $(METAL)/route/metal.def $@ rancagua_bit 2>&1 | tee $(METAL)/gds/gds.log

$(METAL)/gds/layers.tsv: $(METAL)/start/final.gds $(METAL)/gds/metal.gds eco/metal/gds_compare.py
	@$(METAL_ENV); /usr/bin/time -f "metal_gds_compare: %e s, peak memory %M KB" \
	  $(PYTHON_EXE) eco/metal/gds_compare.py $< $(METAL)/gds/metal.gds rancagua_bit $@.part 2>&1 | tee $(METAL)/gds/compare.log
	@mv $@.part $@

# REPORT
$(METAL)/report.txt: $(METAL)/cones/proof.txt $(METAL)/check/base.txt $(METAL)/check/proof.txt \
    $(METAL)/timing/before/timing.tsv $(METAL)/timing/after/timing.tsv $(METAL)/gds/layers.tsv
	@{ echo "start: $(METAL_START)/final.odb"; \
	  echo; echo "changed endpoints:"; grep -P '^changed\t' $(METAL)/cones/changed.tsv; \
	  echo; echo "proof of the gate file on the start database:"; cat $(METAL)/cones/proof.txt; \
	  echo "proof of the routed database:"; cat $(METAL)/check/proof.txt; \
	  echo; cat $(METAL)/check/base.txt; \
	  echo; echo "spares used:"; cat $(METAL)/connect/spares_used.tsv; \
	  echo; echo "nets connected or changed:"; cat $(METAL)/connect/nets.tsv; \
	  echo; echo "detailed route:"; grep -E '^eco_route' $(METAL)/route/route.log; \
	  grep -h 'Number of violations' $(METAL)/route/logs/route_metal_*.log | tail -n 1; \
	  echo; echo "timing before:"; cat $(METAL)/timing/before/timing.tsv; \
	  echo; echo "timing after:"; cat $(METAL)/timing/after/timing.tsv; \
	  echo; grep -h '^gds_compare' $(METAL)/gds/compare.log; \
	  echo; echo "steps:"; cat $(METAL)/synth/synth.log $(METAL)/cones/compare.log $(METAL)/connect/connect.log \
	    $(METAL)/route/route.log $(METAL)/timing/*/*.log $(METAL)/gds/*.log | grep -E '^metal_[a-z_]+: [0-9.]+ s'; \
	} > $@

# FAILING CASES
# The base-layer check and the layer comparison must fail on a copy of the result with one
# spare moved by one site, and the proof must fail on a gate file whose enable term takes
# lin[31] in place of the reset.
METAL_BAD = $(METAL)/bad
METAL_BAD_SPARE = spare_n00_inv_0

metal-bad: $(METAL)/route/metal.odb $(METAL)/check/start_instances.tsv $(METAL)/cones/changed.tsv $(METAL)/gds/metal.gds
	@rm -rf $(METAL_BAD)
	@mkdir -p $(METAL_BAD)/proof
	@$(METAL_ENV); export MOVE_DB=$(METAL)/route/metal.odb MOVE_SPARE=$(METAL_BAD_SPARE) MOVE_OUT=$(METAL_BAD)/moved.odb \
	  MOVE_DEF=$(METAL_BAD)/moved.def; \
	$(METAL_OPENROAD) tests/cases/metal_moved_spare.tcl 2>&1 | grep '^move_spare'
	$(call metal_instances,$(METAL_BAD)/moved.odb,$(METAL_BAD)/moved_instances.tsv)
	@if $(METAL_MAKE) metal-compare-bad > $(METAL_BAD)/moved.log 2>&1; then \
	  echo "metal-bad: FAIL, the base-layer check passed a copy with $(METAL_BAD_SPARE) moved"; exit 1; \
	fi
	@grep -A6 'metal-check: FAIL' $(METAL_BAD)/moved.log || { cat $(METAL_BAD)/moved.log; exit 1; }
	@$(METAL_ENV); $(PYTHON_EXE) flow/gds.py $(METAL_BAD)/moved.def $(METAL_BAD)/moved.gds rancagua_bit > $(METAL_BAD)/gds.log 2>&1 \
	  || { tail $(METAL_BAD)/gds.log; exit 1; }; \
	if $(PYTHON_EXE) eco/metal/gds_compare.py $(METAL)/gds/metal.gds $(METAL_BAD)/moved.gds rancagua_bit $(METAL_BAD)/layers.tsv \
	    > $(METAL_BAD)/compare.log 2>&1; then \
	  echo "metal-bad: FAIL, the layer comparison passed a copy with $(METAL_BAD_SPARE) moved"; exit 1; \
	fi
	@grep 'gds_compare: FAIL, base layers differ' $(METAL_BAD)/compare.log || { cat $(METAL_BAD)/compare.log; exit 1; }
	@sed 's|^\(line_enable\tNOR2xp33\tA\t\).*|\1u_edge.lin[31]$$_DFF_P_/QN|' eco/metal/gates.tsv > $(METAL_BAD)/gates.tsv
	@! cmp -s eco/metal/gates.tsv $(METAL_BAD)/gates.tsv || { echo "metal-bad: FAIL, the bad gate file equals the good one"; exit 1; }
	@$(METAL_ENV); if python3 eco/metal/cone_proof.py prove $(METAL)/cones/new_synth.tsv $(METAL)/cones/start.tsv \
	    $(METAL)/cones/changed.tsv $(METAL_BAD)/proof $(METAL_BAD)/gates.tsv $$LIB_FILES $$ADDITIONAL_LIBS > $(METAL_BAD)/proof.log 2>&1; then \
	  echo "metal-bad: FAIL, the proof passed the bad gate file"; exit 1; \
	fi
	@grep 'cone_proof: FAIL, the database' $(METAL_BAD)/proof.log || { cat $(METAL_BAD)/proof.log; exit 1; }
	@echo "metal-bad: the moved spare failed both base-layer checks and the bad gate file failed the proof, as expected"

.PHONY: metal-compare-bad
metal-compare-bad:
	$(call metal_compare_instances,$(METAL)/check/start_instances.tsv,$(METAL_BAD)/moved_instances.tsv,$(METAL_BAD)/moved.txt)
