# HAND-OFF VIEWS
# Every view is written from the final database. A speed grade writes its own in a folder of
# its own (flow/grades.mk), from its own constraints (SDC_DIR).
VIEWS ?= $(BUILD)/views

# The run whose final database gave the committed views, named in their headers. A new
# commit of the views gives its run here too, so that the views rebuilt at sign-off match.
VIEWS_RUN ?= repair-1
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_DB = $(FLOW_RESULTS)/final.odb

VIEW_GDS = $(VIEWS)/rancagua_bit.gds
VIEW_LEF = $(VIEWS)/rancagua_bit.lef
VIEW_NETLISTS = $(VIEWS)/rancagua_bit.v $(VIEWS)/rancagua_bit_pg.v
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rancagua_bit_$(corner).spef)
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rancagua_bit_$(corner).lib $(VIEWS)/rancagua_bit_$(corner)_early.lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/rancagua_bit_$(mode).sdc)
VIEW_CONSTRAINTS = $(sort $(SDC_DIR)/views.sdc $(SDC_DIR)/func.sdc constraints/views.sdc constraints/func.sdc constraints/common.tcl \
  constraints/grades.tcl)

# The views are written in their own sessions, one corner each
VIEW_SESSION = mkdir -p $(VIEWS)/logs; set -o pipefail; $(FLOW_ENV); . $(FLOW_RESULTS)/late.env; export VIEWS_RUN='$(VIEWS_RUN)'; \
  openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc views-commit

views: views-gds views-lef views-liberty views-netlist views-spef views-sdc
views-gds: $(VIEW_GDS)
views-lef: $(VIEW_LEF)
views-liberty: $(VIEW_LIBERTY)
views-netlist: $(VIEW_NETLISTS)
views-spef: $(VIEW_SPEFS)
views-sdc: $(VIEW_SDCS)

# GDS
$(VIEW_GDS): $(FLOW_RESULTS)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# ABSTRACT
# The supply pins keep the M8 and M9 straps of the grid, and the header names the run
$(VIEW_LEF): $(VIEW_DB) flow/views/abstract.tcl flow/setup.tcl
	@export VIEWS_LEF=$@.part; \
	$(VIEW_SESSION) flow/views/abstract.tcl 2>&1 | tee $(VIEWS)/logs/lef.log > /dev/null
	@{ echo "# Abstract of rancagua_bit, written by make views (flow/views/abstract.tcl) from the final database of $(VIEWS_RUN)"; \
	  cat $@.part; } > $@ && rm $@.part
	@grep -q "USE POWER" $@ && grep -q "USE GROUND" $@ || { echo "views: $@ has no supply pins"; exit 1; }

# NETLISTS
$(VIEW_NETLISTS) &: $(VIEW_DB) flow/views/netlist.tcl flow/setup.tcl
	@export VIEWS_NETLIST=$(VIEWS)/rancagua_bit.v VIEWS_PG_NETLIST=$(VIEWS)/rancagua_bit_pg.v; \
	$(VIEW_SESSION) flow/views/netlist.tcl 2>&1 | tee $(VIEWS)/logs/netlist.log > /dev/null

# PARASITICS
# One extraction serves every corner, since the kit has one set of rules
$(VIEWS)/extracted.spef: $(VIEW_DB) flow/views/extract.tcl flow/setup.tcl
	@export VIEWS_SPEF=$@; \
	$(VIEW_SESSION) flow/views/extract.tcl 2>&1 | tee $(VIEWS)/logs/extract.log > /dev/null

$(VIEW_SPEFS): $(VIEWS)/rancagua_bit_%.spef: $(VIEWS)/extracted.spef
	cp $< $@

# TIMING MODELS
# Each corner's input slews come first, from the functional SDC's drivers in a session of their own
define timing_model
$(VIEWS)/port_slews_$(1).tcl: $(VIEW_DB) $(VIEWS)/rancagua_bit_$(1).spef flow/views/port_slews.tcl $(VIEW_CONSTRAINTS)
	@export VIEWS_CORNER=$(1) VIEWS_SPEF=$(VIEWS)/rancagua_bit_$(1).spef VIEWS_PORT_SLEWS=$$@; \
	$$(VIEW_SESSION) flow/views/port_slews.tcl 2>&1 | tee $(VIEWS)/logs/port_slews_$(1).log | grep "^views:"

$(VIEWS)/rancagua_bit_$(1).lib $(VIEWS)/rancagua_bit_$(1)_early.lib &: $(VIEW_DB) $(VIEWS)/rancagua_bit_$(1).spef \
    $(VIEWS)/port_slews_$(1).tcl flow/views/timing_model.tcl $(VIEW_CONSTRAINTS)
	@export VIEWS_CORNER=$(1) VIEWS_SPEF=$(VIEWS)/rancagua_bit_$(1).spef VIEWS_PORT_SLEWS=$(VIEWS)/port_slews_$(1).tcl \
	  VIEWS_LIBERTY=$(VIEWS)/rancagua_bit_$(1).lib VIEWS_EARLY_LIBERTY=$(VIEWS)/rancagua_bit_$(1)_early.lib; \
	$$(VIEW_SESSION) flow/views/timing_model.tcl 2>&1 | tee $(VIEWS)/logs/liberty_$(1).log | grep "^views:"
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(corner))))

# CONSTRAINTS
$(VIEW_SDCS): $(VIEWS)/rancagua_bit_%.sdc: $(VIEW_DB) $(VIEWS)/rancagua_bit_SS.spef flow/views/sdc.tcl $(SDC_DIR)/%.sdc \
    constraints/%.sdc constraints/common.tcl constraints/grades.tcl
	@export VIEWS_MODE=$* VIEWS_SPEF=$(VIEWS)/rancagua_bit_SS.spef VIEWS_SDC=$@; \
	$(VIEW_SESSION) flow/views/sdc.tcl 2>&1 | tee $(VIEWS)/logs/sdc_$*.log > /dev/null

# COMMITTED VIEWS
# The abstract and the timing models are kept in views/ (a grade's in a folder of its own), so
# that sign-off compares them with the ones just built
VIEWS_COMMITTED ?= views
views-commit: $(VIEW_LEF) $(VIEW_LIBERTY)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# TIMING MODEL AGAINST THE FLAT LAYOUT
# At each corner the model in a small top and the block's netlist with its SPEF are timed
# with the functional SDC, and every port's setup and hold slack must agree
LIBERTY_CHECK = $(VIEWS)/liberty_check

# The models are written without the SDC's drivers and loads (constraints/views.sdc), each input
# switching with its driver's slew into the pin's lumped capacitance (flow/views/port_slews.tcl).
# The top then drives that lumped capacitance, where flat timing drives the net's resistance as
# well, and the models differ from flat timing by up to 5.4 ps in either direction at any port
# and corner (repair-3; 2.7 ps on the released designs). 15 ps covers that with room, and a shift
# of an arc by a corner's clock-to-output spread or a missing derate (20 ps and more) stays
# outside it.
LIBERTY_TOLERANCE ?= 15
CHECK_SESSION = mkdir -p $(LIBERTY_CHECK); set -o pipefail; $(FLOW_ENV); . $(FLOW_RESULTS)/late.env; \
  export CHECK_THREADS=$(FLOW_THREADS) CHECK_WORK=$(LIBERTY_CHECK) CHECK_NETLIST=$(VIEWS)/rancagua_bit.v; \
  sta -no_splash -exit

.PHONY: liberty-check liberty-check-bad

$(LIBERTY_CHECK)/flat_%.txt: $(VIEWS)/rancagua_bit.v $(VIEWS)/rancagua_bit_%.spef scripts/liberty_check/flat.tcl \
    scripts/liberty_check/ports.tcl $(VIEW_CONSTRAINTS)
	@export CHECK_CORNER=$* CHECK_SPEF=$(VIEWS)/rancagua_bit_$*.spef CHECK_REPORT=$@.part; \
	$(CHECK_SESSION) scripts/liberty_check/flat.tcl > $(LIBERTY_CHECK)/flat_$*.log 2>&1 || \
	  { tail -5 $(LIBERTY_CHECK)/flat_$*.log; exit 1; }; \
	mv $@.part $@

$(LIBERTY_CHECK)/model_%.txt: $(VIEWS)/rancagua_bit_%.lib $(VIEWS)/rancagua_bit_%_early.lib $(LIBERTY_CHECK)/flat_%.txt \
    scripts/liberty_check/top.tcl scripts/liberty_check/ports.tcl $(VIEW_CONSTRAINTS)
	@export CHECK_CORNER=$* CHECK_MODEL=$(VIEWS)/rancagua_bit_$*.lib CHECK_EARLY_MODEL=$(VIEWS)/rancagua_bit_$*_early.lib \
	  CHECK_FLAT_REPORT=$(LIBERTY_CHECK)/flat_$*.txt CHECK_REPORT=$@.part; \
	$(CHECK_SESSION) scripts/liberty_check/top.tcl > $(LIBERTY_CHECK)/model_$*.log 2>&1 || \
	  { tail -5 $(LIBERTY_CHECK)/model_$*.log; exit 1; }; \
	mv $@.part $@

liberty-check: $(foreach corner,$(VIEW_CORNERS),$(LIBERTY_CHECK)/flat_$(corner).txt $(LIBERTY_CHECK)/model_$(corner).txt)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  tclsh scripts/liberty_check/compare.tcl $$corner $(LIBERTY_CHECK)/flat_$$corner.txt $(LIBERTY_CHECK)/model_$$corner.txt \
	    $(LIBERTY_TOLERANCE) || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "LIBERTY CHECK FAIL at$$failed"; exit 1; fi; \
	echo "LIBERTY CHECK PASS"

# One setup arc of the SS model, made 30 ps longer, must fail that port and no other. A
# report without its last group, or with a line changed, must fail as well.
liberty-check-bad: $(LIBERTY_CHECK)/flat_SS.txt $(LIBERTY_CHECK)/model_SS.txt $(VIEWS)/rancagua_bit_SS.lib $(VIEWS)/rancagua_bit_SS_early.lib
	@awk -f tests/cases/liberty_setup_arc.awk $(VIEWS)/rancagua_bit_SS.lib > $(LIBERTY_CHECK)/bad_SS.lib
	@awk -f tests/cases/liberty_setup_arc.awk $(VIEWS)/rancagua_bit_SS_early.lib > $(LIBERTY_CHECK)/bad_SS_early.lib
	@if cmp -s $(VIEWS)/rancagua_bit_SS.lib $(LIBERTY_CHECK)/bad_SS.lib; then echo "liberty-check-bad: the edit changed nothing"; exit 1; fi
	@export CHECK_CORNER=SS CHECK_MODEL=$(LIBERTY_CHECK)/bad_SS.lib CHECK_EARLY_MODEL=$(LIBERTY_CHECK)/bad_SS_early.lib \
	  CHECK_FLAT_REPORT=$(LIBERTY_CHECK)/flat_SS.txt CHECK_REPORT=$(LIBERTY_CHECK)/bad_SS.txt; \
	$(CHECK_SESSION) scripts/liberty_check/top.tcl > $(LIBERTY_CHECK)/bad_SS.log 2>&1 || { tail -5 $(LIBERTY_CHECK)/bad_SS.log; exit 1; }
	@if tclsh scripts/liberty_check/compare.tcl SS $(LIBERTY_CHECK)/flat_SS.txt $(LIBERTY_CHECK)/bad_SS.txt \
	    $(LIBERTY_TOLERANCE) > $(LIBERTY_CHECK)/compare_bad.log; then \
	  echo "liberty-check-bad: FAIL, the altered arc passed"; exit 1; \
	fi
	@grep "FAIL" $(LIBERTY_CHECK)/compare_bad.log
	@grep -q "FAIL SS axi_inputs setup m_axi_rvalid " $(LIBERTY_CHECK)/compare_bad.log || \
	  { echo "liberty-check-bad: FAIL, the check failed but not on the altered arc"; exit 1; }
	@[ "$$(grep -c 'liberty_check: FAIL SS [a-z_]* [a-z]* ' $(LIBERTY_CHECK)/compare_bad.log)" = 1 ] || \
	  { echo "liberty-check-bad: FAIL, ports other than the altered one failed"; exit 1; }
	@echo "liberty-check-bad: the altered arc of m_axi_rvalid failed the check"
	@sed '/^group irq_outputs/,$$d' $(LIBERTY_CHECK)/model_SS.txt > $(LIBERTY_CHECK)/cut_SS.txt
	@sed 's/^port fabric_in\[0\] setup/port fabric_in[0] slack/' $(LIBERTY_CHECK)/model_SS.txt > $(LIBERTY_CHECK)/garbled_SS.txt
	@for report in cut garbled; do \
	  if tclsh scripts/liberty_check/compare.tcl SS $(LIBERTY_CHECK)/flat_SS.txt $(LIBERTY_CHECK)/$${report}_SS.txt \
	      $(LIBERTY_TOLERANCE) > $(LIBERTY_CHECK)/compare_$$report.log; then \
	    echo "liberty-check-bad: FAIL, the $$report report passed"; exit 1; \
	  fi; \
	  grep -m2 "FAIL" $(LIBERTY_CHECK)/compare_$$report.log; \
	done
	@echo "liberty-check-bad: every bad input failed"
