# LATE CHANGE: ECO STAGE ON THE FROZEN DATABASE
BUILD ?= build
ECO_START = $(BUILD)/rancagua_bit
ECO_RESULTS = $(BUILD)/rancagua_bit_eco
ECO_THREADS ?= 8

.PHONY: eco-synth eco-change eco-route eco-finish eco-stage eco-report eco-clock-check eco-scan-shift eco-cone-bad

eco-synth: $(ECO_RESULTS)/synth.v
eco-change: $(ECO_RESULTS)/5_2_eco_groute.odb
eco-route: $(ECO_RESULTS)/5_2_eco.odb
eco-finish: $(ECO_RESULTS)/final.odb
eco-stage: $(ECO_RESULTS)/eco_instances.tsv

# SYNTHESIS
# The frozen settings on the patched copy. config.mk swaps the clock gate by its path
# under rtl/, which the copy does not have, so the file list is given here.
$(ECO_RESULTS)/synth.v: $(ECO_RTL)/.applied design_eco.json flow/config.mk flow/rbit_clock_gate_cell.sv
	@mkdir -p $(ECO_RESULTS)/logs
	@set -eo pipefail; \
	files=$$(jq -r '.files[]' design_eco.json | sed 's|^build/|$(BUILD)/|; s|^$(ECO_RTL)/rbit_clock_gate.sv$$|flow/rbit_clock_gate_cell.sv|' | tr '\n' ' '); \
	case " $$files " in *" flow/rbit_clock_gate_cell.sv "*) ;; *) echo "eco-synth: FAIL, no clock gate to swap in $$files"; exit 1;; esac; \
	orfs="$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk DESIGN_JSON=design_eco.json \
	  SDC_FILE=constraints/func.sdc WORK_HOME=$(abspath $(ECO_RESULTS))/orfs NUM_CORES=$(ECO_THREADS)"; \
	netlist=$(abspath $(ECO_RESULTS))/orfs/results/asap7/rancagua_bit/base/1_2_yosys.v; \
	$$orfs "DONT_USE_CELLS=$(DONT_USE)" "VERILOG_FILES=$$files" clean_synth > /dev/null; \
	/usr/bin/time -f "eco_synth: %e s, peak memory %M KB" \
	  $$orfs "DONT_USE_CELLS=$(DONT_USE)" "VERILOG_FILES=$$files" $$netlist 2>&1 | tee $(ECO_RESULTS)/logs/synth.log; \
	cp $$netlist $@

# Room kept beside the request table (x0 y0 x1 y1, um), and how far from it a new
# cell's connections may lie for it to go there
ECO_ROOM ?= 93.1 21.6 97.6 49.6
ECO_REACH ?= 30

ECO_ENV = set -eo pipefail; . $(ECO_START)/orfs.env; . $(ECO_START)/late.env; \
  export FLOW_RESULTS=$(ECO_RESULTS) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(ECO_THREADS) PYTHON_EXE=$(PYTHON_EXE) \
    ECO_START=$(ECO_START) ECO_RESULTS=$(ECO_RESULTS) ECO_ROOM="$(ECO_ROOM)" ECO_REACH=$(ECO_REACH)
ECO_OPENROAD = openroad -exit -no_init -threads $(ECO_THREADS)

# CONE COMPARISON
# Both netlists and the start database as tables of connections
ECO_TABLES = $(ECO_RESULTS)/tables
$(ECO_TABLES)/frozen_synth.tsv: $(ECO_START)/synth.v eco/flow/netlist_table.tcl
$(ECO_TABLES)/eco_synth.tsv: $(ECO_RESULTS)/synth.v eco/flow/netlist_table.tcl
$(ECO_TABLES)/start.tsv: $(ECO_START)/final.odb eco/flow/netlist_table.tcl
$(ECO_TABLES)/%.tsv:
	@mkdir -p $(ECO_TABLES)
	@$(ECO_ENV); export TABLE_SOURCE=$< TABLE_FILE=$@.part; \
	$(ECO_OPENROAD) eco/flow/netlist_table.tcl > $(ECO_TABLES)/$*.log 2>&1 || { tail $(ECO_TABLES)/$*.log; exit 1; }; \
	mv $@.part $@

$(ECO_TABLES)/plan.tsv: $(addprefix $(ECO_TABLES)/,frozen_synth.tsv start.tsv eco_synth.tsv) eco/flow/cone_diff.py
	@$(ECO_ENV); python3 eco/flow/cone_diff.py $(addprefix $(ECO_TABLES)/,frozen_synth.tsv start.tsv eco_synth.tsv) \
	  $@.part $(ECO_TABLES)/cone_diff.txt $$LIB_FILES $$ADDITIONAL_LIBS; \
	mv $@.part $@

# PATCH, SCAN, PLACEMENT, REPAIR AND GLOBAL ROUTE
$(ECO_RESULTS)/start.spef: $(ECO_START)/final.odb eco/flow/extract.tcl
	@mkdir -p $(ECO_RESULTS)/logs
	@$(ECO_ENV); $(ECO_OPENROAD) eco/flow/extract.tcl > $(ECO_RESULTS)/logs/extract.log 2>&1 || { tail $(ECO_RESULTS)/logs/extract.log; exit 1; }

$(ECO_RESULTS)/5_2_eco_groute.odb: $(ECO_TABLES)/plan.tsv $(ECO_RESULTS)/start.spef $(ECO_START)/final.odb $(ECO_START)/scan_chains_final.tsv \
    eco/flow/change.tcl eco/flow/patch.tcl eco/flow/fill.tcl eco/flow/spef_without.py flow/scan_replace.tcl $(FLOW_SDC)
	@mkdir -p $(ECO_RESULTS)/logs
	@$(ECO_ENV); export ECO_PLAN=$<; \
	/usr/bin/time -f "eco_change: %e s, peak memory %M KB" $(ECO_OPENROAD) eco/flow/change.tcl 2>&1 | tee $(ECO_RESULTS)/logs/change.log

# DETAILED ROUTE, SECOND ROUND, FILL AND GDS
# flow/eco_route.tcl and flow/finish.tcl of the frozen flow, on the change's results. The
# second round repairs round 1's routed database on its extracted parasitics and routes
# again only the nets whose pins it changed.
$(ECO_RESULTS)/5_2_eco.odb: $(ECO_RESULTS)/5_2_eco_groute.odb eco/flow/route.tcl flow/eco_route.tcl
	@$(ECO_ENV); export ECO_OUT=5_2_eco; \
	/usr/bin/time -f "eco_route: %e s, peak memory %M KB" $(ECO_OPENROAD) eco/flow/route.tcl 2>&1 | tee $(ECO_RESULTS)/logs/route.log

$(ECO_RESULTS)/5_2_eco.spef: $(ECO_RESULTS)/5_2_eco.odb eco/flow/extract.tcl
	@$(ECO_ENV); export EXTRACT_DB=$< EXTRACT_SPEF=$@; \
	$(ECO_OPENROAD) eco/flow/extract.tcl > $(ECO_RESULTS)/logs/extract_2.log 2>&1 || { tail $(ECO_RESULTS)/logs/extract_2.log; exit 1; }

$(ECO_RESULTS)/5_3_eco_groute.odb: $(ECO_RESULTS)/5_2_eco.odb $(ECO_RESULTS)/5_2_eco.spef eco/flow/change.tcl eco/flow/fill.tcl \
    eco/flow/clock_slew.tcl eco/flow/clock_latency.tcl $(FLOW_SDC)
	@$(ECO_ENV); export ECO_ROUND=2; \
	/usr/bin/time -f "eco_change_2: %e s, peak memory %M KB" $(ECO_OPENROAD) eco/flow/change.tcl 2>&1 | tee $(ECO_RESULTS)/logs/change_2.log; \
	$(ECO_OPENROAD) eco/flow/clock_slew.tcl 2>&1 | tee $(ECO_RESULTS)/logs/clock_slew.log | grep -E "^(clock_slew|Error)"

$(ECO_RESULTS)/5_3_eco.odb: $(ECO_RESULTS)/5_3_eco_groute.odb eco/flow/route.tcl flow/eco_route.tcl
	@$(ECO_ENV); export ECO_OUT=5_3_eco; \
	/usr/bin/time -f "eco_route_2: %e s, peak memory %M KB" $(ECO_OPENROAD) eco/flow/route.tcl 2>&1 | tee $(ECO_RESULTS)/logs/route_2.log

# THIRD ROUND
# The second round's scripts once more, on the second round's routed database, in a folder of
# their own where that database stands as 5_2_eco. The second round's repair is timed before
# its new buffers are legalized, and they move to the nearest run of fill: eco-6's second
# round read +60.5 ps at global route and -13.5 ps (5 endpoints) once routed. A third round on
# the routed database repairs what is left.
ECO_ROUND3 = $(ECO_RESULTS)/round3
ECO_ENV_3 = $(ECO_ENV); export FLOW_RESULTS=$(ECO_ROUND3) ECO_RESULTS=$(ECO_ROUND3)

$(ECO_ROUND3)/5_2_eco.odb: $(ECO_RESULTS)/5_3_eco.odb
	@mkdir -p $(ECO_ROUND3)/logs $(ECO_ROUND3)/reports
	cp $< $@

$(ECO_ROUND3)/5_2_eco.spef: $(ECO_ROUND3)/5_2_eco.odb eco/flow/extract.tcl
	@$(ECO_ENV_3); export EXTRACT_DB=$< EXTRACT_SPEF=$@; \
	$(ECO_OPENROAD) eco/flow/extract.tcl > $(ECO_ROUND3)/logs/extract.log 2>&1 || { tail $(ECO_ROUND3)/logs/extract.log; exit 1; }

$(ECO_ROUND3)/5_3_eco_groute.odb: $(ECO_ROUND3)/5_2_eco.odb $(ECO_ROUND3)/5_2_eco.spef eco/flow/change.tcl eco/flow/fill.tcl \
    eco/flow/clock_slew.tcl eco/flow/clock_latency.tcl $(FLOW_SDC)
	@$(ECO_ENV_3); export ECO_ROUND=2; \
	/usr/bin/time -f "eco_change_3: %e s, peak memory %M KB" $(ECO_OPENROAD) eco/flow/change.tcl 2>&1 | tee $(ECO_ROUND3)/logs/change.log; \
	$(ECO_OPENROAD) eco/flow/clock_slew.tcl 2>&1 | tee $(ECO_ROUND3)/logs/clock_slew.log | grep -E "^(clock_slew|Error)"

$(ECO_ROUND3)/5_3_eco.odb: $(ECO_ROUND3)/5_3_eco_groute.odb eco/flow/route.tcl flow/eco_route.tcl
	@$(ECO_ENV_3); export ECO_OUT=5_3_eco; \
	/usr/bin/time -f "eco_route_3: %e s, peak memory %M KB" $(ECO_OPENROAD) eco/flow/route.tcl 2>&1 | tee $(ECO_ROUND3)/logs/route.log

# FOURTH ROUND
# The same once more on the third round's routed database: eco-7's third round left 7 pins
# over the slew limit at SS (up to 390 ps against 320 ps), on frozen nets that the change gave
# new loads, which an SLVT swap does not mend (340 ps).
ECO_ROUND4 = $(ECO_RESULTS)/round4
ECO_ENV_4 = $(ECO_ENV); export FLOW_RESULTS=$(ECO_ROUND4) ECO_RESULTS=$(ECO_ROUND4)

$(ECO_ROUND4)/5_2_eco.odb: $(ECO_ROUND3)/5_3_eco.odb
	@mkdir -p $(ECO_ROUND4)/logs $(ECO_ROUND4)/reports
	cp $< $@

$(ECO_ROUND4)/5_2_eco.spef: $(ECO_ROUND4)/5_2_eco.odb eco/flow/extract.tcl
	@$(ECO_ENV_4); export EXTRACT_DB=$< EXTRACT_SPEF=$@; \
	$(ECO_OPENROAD) eco/flow/extract.tcl > $(ECO_ROUND4)/logs/extract.log 2>&1 || { tail $(ECO_ROUND4)/logs/extract.log; exit 1; }

$(ECO_ROUND4)/5_3_eco_groute.odb: $(ECO_ROUND4)/5_2_eco.odb $(ECO_ROUND4)/5_2_eco.spef eco/flow/change.tcl eco/flow/fill.tcl \
    eco/flow/clock_slew.tcl eco/flow/clock_latency.tcl $(FLOW_SDC)
	@$(ECO_ENV_4); export ECO_ROUND=2; \
	/usr/bin/time -f "eco_change_4: %e s, peak memory %M KB" $(ECO_OPENROAD) eco/flow/change.tcl 2>&1 | tee $(ECO_ROUND4)/logs/change.log; \
	$(ECO_OPENROAD) eco/flow/clock_slew.tcl 2>&1 | tee $(ECO_ROUND4)/logs/clock_slew.log | grep -E "^(clock_slew|Error)"

$(ECO_ROUND4)/5_3_eco.odb: $(ECO_ROUND4)/5_3_eco_groute.odb eco/flow/route.tcl flow/eco_route.tcl
	@$(ECO_ENV_4); export ECO_OUT=5_3_eco; \
	/usr/bin/time -f "eco_route_4: %e s, peak memory %M KB" $(ECO_OPENROAD) eco/flow/route.tcl 2>&1 | tee $(ECO_ROUND4)/logs/route.log

# SLEW ROUNDS
# Two rounds of eco/flow/slew_round.tcl on the fourth round's routed database, each in a folder
# of its own where the routed database before it stands as 5_2_eco. eco-9's last round left 33
# pins over the slew limit on two nets whose new wiring read far better on placement estimates
# than once routed. A slew round repairs only the pins over the target on the extracted
# parasitics, and routes again only where it changed something; one that finds no pin over
# passes the database on as it is.
define slew_round
$$(ECO_RESULTS)/$(1)/5_2_eco.odb: $(2)
	@mkdir -p $$(ECO_RESULTS)/$(1)/logs $$(ECO_RESULTS)/$(1)/reports
	cp $$< $$@

$$(ECO_RESULTS)/$(1)/5_2_eco.spef: $$(ECO_RESULTS)/$(1)/5_2_eco.odb eco/flow/extract.tcl
	@$$(ECO_ENV); export FLOW_RESULTS=$$(ECO_RESULTS)/$(1) ECO_RESULTS=$$(ECO_RESULTS)/$(1) EXTRACT_DB=$$< EXTRACT_SPEF=$$@; \
	$$(ECO_OPENROAD) eco/flow/extract.tcl > $$(ECO_RESULTS)/$(1)/logs/extract.log 2>&1 || { tail $$(ECO_RESULTS)/$(1)/logs/extract.log; exit 1; }

$$(ECO_RESULTS)/$(1)/5_3_eco.odb: $$(ECO_RESULTS)/$(1)/5_2_eco.odb $$(ECO_RESULTS)/$(1)/5_2_eco.spef eco/flow/slew_round.tcl eco/flow/fill.tcl \
    eco/flow/spef_without.py eco/flow/route.tcl flow/eco_route.tcl $$(FLOW_SDC)
	@$$(ECO_ENV); export FLOW_RESULTS=$$(ECO_RESULTS)/$(1) ECO_RESULTS=$$(ECO_RESULTS)/$(1) ECO_OUT=5_3_eco; \
	rm -f $$(ECO_RESULTS)/$(1)/slew_clean $$(ECO_RESULTS)/$(1)/5_3_eco_groute.odb; \
	/usr/bin/time -f "eco_$(1): %e s, peak memory %M KB" $$(ECO_OPENROAD) eco/flow/slew_round.tcl 2>&1 \
	  | tee $$(ECO_RESULTS)/$(1)/logs/slew_round.log | grep -E "^(slew_round|eco_|Error|\[ERROR)"; \
	if [ -f $$(ECO_RESULTS)/$(1)/slew_clean ]; then \
	  cp $$(ECO_RESULTS)/$(1)/5_2_eco.odb $$@; \
	else \
	  test -f $$(ECO_RESULTS)/$(1)/5_3_eco_groute.odb || { echo "$(1): FAIL, no database written"; exit 1; }; \
	  /usr/bin/time -f "eco_route_$(1): %e s, peak memory %M KB" $$(ECO_OPENROAD) eco/flow/route.tcl 2>&1 | tee $$(ECO_RESULTS)/$(1)/logs/route.log; \
	fi
endef
$(eval $(call slew_round,slew1,$(ECO_ROUND4)/5_3_eco.odb))
$(eval $(call slew_round,slew2,$(ECO_RESULTS)/slew1/5_3_eco.odb))

$(ECO_RESULTS)/5_4_eco.odb: $(ECO_RESULTS)/slew2/5_3_eco.odb
	cp $< $@

# THRESHOLD SWAPS
# The last setup misses of the routed change are mended by swapping the logic cells of their
# paths for SLVT cells, which share footprint and pins, so nothing is routed again.
$(ECO_RESULTS)/5_4_eco.spef: $(ECO_RESULTS)/5_4_eco.odb eco/flow/extract.tcl
	@$(ECO_ENV); export EXTRACT_DB=$< EXTRACT_SPEF=$@; \
	$(ECO_OPENROAD) eco/flow/extract.tcl > $(ECO_RESULTS)/logs/extract_4.log 2>&1 || { tail $(ECO_RESULTS)/logs/extract_4.log; exit 1; }

$(ECO_RESULTS)/5_5_eco.odb: $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_4_eco.spef eco/flow/vt_swap.tcl $(FLOW_SDC)
	@$(ECO_ENV); export ECO_IN=5_4_eco ECO_OUT=5_5_eco; \
	$(ECO_OPENROAD) eco/flow/vt_swap.tcl 2>&1 | tee $(ECO_RESULTS)/logs/vt_swap.log | grep -E "^(vt_swap|Error)"

# LAST CLOCK GUARDS
# The frozen flow's two last stages (flow/late_pads.tcl, flow/leaf_route.tcl), on the change's
# database after its threshold swaps and that database's extraction. The change's new and
# rerouted wires load the frozen clock nets through their coupling, which no change round
# mends with stronger buffers: on repair-1's frozen final the latest fabric register read
# 346.5 ps at SS, and after the change's first round 358.1 ps, with 282 fabric registers over
# 347 ps below 28 balance pads (clknet_1_0_0_fabric_clk_regs went from 14.9 to 18.3 fF on the
# same wire). The nets that the two stages route again are taken from their logs.
$(ECO_RESULTS)/5_5_eco.spef: $(ECO_RESULTS)/5_5_eco.odb eco/flow/extract.tcl
	@$(ECO_ENV); export EXTRACT_DB=$< EXTRACT_SPEF=$@; \
	$(ECO_OPENROAD) eco/flow/extract.tcl > $(ECO_RESULTS)/logs/extract_5.log 2>&1 || { tail $(ECO_RESULTS)/logs/extract_5.log; exit 1; }

$(ECO_RESULTS)/5_5_pads.odb: $(ECO_RESULTS)/5_5_eco.odb $(ECO_RESULTS)/5_5_eco.spef flow/late_pads.tcl flow/eco_route.tcl $(FLOW_SDC)
	@$(ECO_ENV); export LEAF_IN=5_5_eco LEAF_SPEF=$(ECO_RESULTS)/5_5_eco.spef; \
	/usr/bin/time -f "eco_late_pads: %e s, peak memory %M KB" $(ECO_OPENROAD) flow/late_pads.tcl 2>&1 | tee $(ECO_RESULTS)/logs/late_pads.log | grep -E "^(late_pads|eco_|Error|\[ERROR)"; \
	sed -nE 's/^late_pads: .* taken out, its loads on (.*)$$/\1/p' $(ECO_RESULTS)/logs/late_pads.log > $(ECO_RESULTS)/nets_rerouted_pads.txt

$(ECO_RESULTS)/5_5_leaf.odb: $(ECO_RESULTS)/5_5_pads.odb $(ECO_RESULTS)/5_5_eco.spef flow/leaf_route.tcl flow/eco_route.tcl $(FLOW_SDC)
	@$(ECO_ENV); export LEAF_IN=5_5_pads LEAF_SPEF=$(ECO_RESULTS)/5_5_eco.spef; \
	/usr/bin/time -f "eco_leaf_route: %e s, peak memory %M KB" $(ECO_OPENROAD) flow/leaf_route.tcl 2>&1 | tee $(ECO_RESULTS)/logs/leaf_route.log | grep -E "^(leaf_route|eco_|Error|\[ERROR)"; \
	sed -nE 's/^leaf_route: .* ps on (.*)$$/\1/p' $(ECO_RESULTS)/logs/leaf_route.log | sort -u > $(ECO_RESULTS)/nets_rerouted_leaf.txt

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/5_5_leaf.odb flow/finish.tcl flow/gds.py $(FLOW_SDC)
	@$(ECO_ENV); export FINISH_DB=5_5_leaf; \
	/usr/bin/time -f "eco_finish: %e s, peak memory %M KB" $(ECO_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_RESULTS)/logs/finish.log

# INSTANCE REPORT
eco-report: $(ECO_RESULTS)/eco_instances.tsv

$(ECO_TABLES)/final.tsv: $(ECO_RESULTS)/final.odb eco/flow/netlist_table.tcl

$(ECO_RESULTS)/eco_instances.tsv: $(ECO_TABLES)/start.tsv $(ECO_TABLES)/final.tsv $(ECO_RESULTS)/5_5_leaf.odb eco/flow/instance_report.py
	@python3 eco/flow/instance_report.py $(ECO_TABLES)/start.tsv $(ECO_TABLES)/final.tsv $(ECO_RESULTS)/nets_rerouted.txt \
	  $(ECO_RESULTS)/5_2_eco_extra_nets.txt $(ECO_RESULTS)/nets_rerouted_2.txt $(ECO_RESULTS)/5_3_eco_extra_nets.txt \
	  $(ECO_ROUND3)/nets_rerouted_2.txt $(ECO_ROUND3)/5_3_eco_extra_nets.txt $(ECO_ROUND4)/nets_rerouted_2.txt \
	  $(ECO_ROUND4)/5_3_eco_extra_nets.txt $(foreach r,slew1 slew2,$(ECO_RESULTS)/$(r)/nets_rerouted_2.txt $(ECO_RESULTS)/$(r)/5_3_eco_extra_nets.txt) \
	  $(ECO_RESULTS)/nets_rerouted_pads.txt $(ECO_RESULTS)/nets_rerouted_leaf.txt > $@.part
	@mv $@.part $@
	@sed -n '/^# summary/,$$p' $@

# CHECKS ON THE CHANGE
# The project's scripts and the view targets, pointed at the change's database. The frozen
# flow's rules for the same names are kept from rebuilding the change's results with -o.
$(ECO_RESULTS)/orfs.env $(ECO_RESULTS)/late.env: $(ECO_RESULTS)/%: $(ECO_START)/%
	@mkdir -p $(ECO_RESULTS)/logs
	@cp $< $@
	@stamp=$(ECO_START)/logs/$(subst .,_,$*).sha256; cp $$stamp $(ECO_RESULTS)/logs/

ECO_VIEWS = $(BUILD)/views_eco
# The run whose ECO database gave the committed views in views/eco
ECO_VIEWS_RUN ?= repair-2
ECO_KEPT = -o $(ECO_RESULTS)/final.odb -o $(ECO_RESULTS)/final.gds -o $(ECO_RESULTS)/orfs.env -o $(ECO_RESULTS)/late.env
ECO_CHECK = $(MAKE) --no-print-directory FLOW_RESULTS=$(ECO_RESULTS) $(ECO_KEPT)

.PHONY: eco-views eco-views-commit eco-liberty-check eco-vt-share eco-check-floorplan eco-check-scan eco-check-pins

# -o keeps the ECO's database from being rebuilt by the frozen rules, and also from making its
# views stale, so views older than the database are removed first
ECO_STALE_VIEWS = if [ -f $(ECO_VIEWS)/rancagua_bit.lef ] && [ $(ECO_RESULTS)/final.odb -nt $(ECO_VIEWS)/rancagua_bit.lef ]; then \
  echo "eco-views: the ECO's database is newer than its views, which are built again"; rm -rf $(ECO_VIEWS); fi

eco-views: $(ECO_RESULTS)/orfs.env $(ECO_RESULTS)/late.env
	@$(ECO_STALE_VIEWS)
	@$(ECO_CHECK) views VIEWS=$(ECO_VIEWS) VIEWS_RUN=$(ECO_VIEWS_RUN)

eco-views-commit: $(ECO_RESULTS)/orfs.env $(ECO_RESULTS)/late.env
	@$(ECO_STALE_VIEWS)
	@$(ECO_CHECK) views VIEWS=$(ECO_VIEWS) VIEWS_RUN=$(ECO_VIEWS_RUN)
	@mkdir -p views/eco
	cp $(ECO_VIEWS)/rancagua_bit.lef $(ECO_VIEWS)/rancagua_bit_*.lib views/eco/

eco-liberty-check: $(ECO_RESULTS)/orfs.env $(ECO_RESULTS)/late.env
	@$(ECO_STALE_VIEWS)
	@$(ECO_CHECK) liberty-check VIEWS=$(ECO_VIEWS) VIEWS_RUN=$(ECO_VIEWS_RUN)

eco-clock-check: $(ECO_RESULTS)/orfs.env $(ECO_RESULTS)/late.env
	@$(ECO_CHECK) clock-check CLOCK_DB=$(ECO_RESULTS)/final.odb

eco-check-floorplan: $(ECO_RESULTS)/orfs.env
	@$(ECO_CHECK) check-floorplan CHECK_DB=$(ECO_RESULTS)/final.odb CHECK_START_DB=$(ECO_START)/2_3_pdn.odb SPARES_REF_DB=$(ECO_START)/final.odb

eco-check-scan: $(ECO_RESULTS)/orfs.env
	@$(ECO_CHECK) check-scan SCAN_DB=$(ECO_RESULTS)/final.odb SCAN_ORDER=$(ECO_RESULTS)/scan_chains_final.tsv

eco-check-pins: $(ECO_RESULTS)/orfs.env
	@$(ECO_CHECK) check-pins PINS_DB=$(ECO_RESULTS)/final.odb PINS_LEF=$(RELEASED_PINS_LEF)
	@$(ECO_CHECK) check-pins-lef PINS_CHECK_LEF=$(ECO_VIEWS)/rancagua_bit.lef PINS_LEF=$(RELEASED_PINS_LEF)

eco-vt-share:
	@$(MAKE) --no-print-directory vt-share BUILD=$(ECO_RESULTS) VT_SHARE_DB=$(ECO_RESULTS)/final.odb

eco-scan-shift:
	@$(MAKE) --no-print-directory scan-shift BUILD=$(ECO_RESULTS) SCAN_SHIFT_DB=$(ECO_RESULTS)/final.odb \
	  SCAN_SHIFT_CHAINS=$(ECO_RESULTS)/scan_chains_final.tsv

# FAILING CASES
# The comparison must find a register whose D gate was turned from AND into OR (or back)
# in the new netlist, and must stop on a start database that lacks a frozen register. On
# three small tables it must refuse a frozen net that matches a new one on every pattern but
# differs, and reuse one that is equal in another form (tests/cases/eco_proof_tables.py).
ECO_BAD_REGISTER = u_ahb_regs.ahb_hrdata\[3\]$$_DFF_P_
eco-cone-bad: $(addprefix $(ECO_TABLES)/,frozen_synth.tsv start.tsv eco_synth.tsv)
	@mkdir -p $(ECO_RESULTS)/bad
	@. $(ECO_START)/orfs.env; \
	awk -v register='$(ECO_BAD_REGISTER)' -f tests/cases/eco_swap_gate.awk $(ECO_TABLES)/eco_synth.tsv $(ECO_TABLES)/eco_synth.tsv \
	  > $(ECO_RESULTS)/bad/swapped.tsv; \
	python3 eco/flow/cone_diff.py $(ECO_TABLES)/frozen_synth.tsv $(ECO_TABLES)/start.tsv $(ECO_RESULTS)/bad/swapped.tsv \
	  $(ECO_RESULTS)/bad/plan.tsv $(ECO_RESULTS)/bad/swapped.txt $$LIB_FILES $$ADDITIONAL_LIBS > /dev/null; \
	awk -F'\t' -v register='$(ECO_BAD_REGISTER)' '$$1 == "changed" && $$3 == register && $$4 == "D" { found = 1 } END { exit !found }' \
	  $(ECO_RESULTS)/bad/swapped.txt || \
	  { echo 'eco-cone-bad: FAIL, the swapped gate at $(ECO_BAD_REGISTER) was not found'; exit 1; }; \
	echo 'eco-cone-bad: the swapped gate at $(ECO_BAD_REGISTER) was found'; \
	grep -vF 'I	$(ECO_BAD_REGISTER)	' $(ECO_TABLES)/start.tsv > $(ECO_RESULTS)/bad/start.tsv; \
	if python3 eco/flow/cone_diff.py $(ECO_TABLES)/frozen_synth.tsv $(ECO_RESULTS)/bad/start.tsv $(ECO_TABLES)/eco_synth.tsv \
	     $(ECO_RESULTS)/bad/plan.tsv $(ECO_RESULTS)/bad/missing.txt $$LIB_FILES $$ADDITIONAL_LIBS > $(ECO_RESULTS)/bad/missing.log 2>&1; then \
	  echo 'eco-cone-bad: FAIL, a start database without $(ECO_BAD_REGISTER) was taken'; exit 1; \
	fi; \
	grep 'cone_diff: FAIL' $(ECO_RESULTS)/bad/missing.log
	@. $(ECO_START)/orfs.env; proof=$(ECO_RESULTS)/bad/proof; \
	python3 tests/cases/eco_proof_tables.py $$proof; \
	python3 eco/flow/cone_diff.py $$proof/frozen.tsv $$proof/start.tsv $$proof/new.tsv $$proof/plan.tsv $$proof/report.txt \
	  $$LIB_FILES $$ADDITIONAL_LIBS; \
	grep -qP '^refused\tnear\tfar$$' $$proof/report.txt && ! grep -qP '\tfar$$' $$proof/plan.tsv || \
	  { echo 'eco-cone-bad: FAIL, a frozen net that only matched on the patterns was reused'; exit 1; }; \
	grep -qP '^proved\tsame\tor_old$$' $$proof/report.txt || \
	  { echo 'eco-cone-bad: FAIL, an equal frozen net was not proved'; exit 1; }; \
	echo 'eco-cone-bad: the near-constant match was refused and the equal net was proved'
