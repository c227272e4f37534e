# LATE CHANGE: FOUR-STATE SIMULATION
# STATUS is read in every cycle from the end of a one-cycle AHB-Lite reset at power-up. The bus
# clock starts 4 ns late, so that the split notice's synchronizer still holds X when the
# AHB-Lite reset ends and only BUS_LIVE keeps it from STATUS.RD_SPLIT_ERR.
BUILD ?= build
ifndef ECO_RTL
include eco/eco.mk
endif
ifndef CHECK_CELLS
include scripts/checks.mk
endif

ECO_XCHECK = $(BUILD)/xcheck_eco
ECO_XCHECK_DB ?= $(BUILD)/rancagua_bit_eco/final.odb
ECO_XCHECK_NETLIST = $(ECO_XCHECK)/netlist.v
ECO_XCHECK_ARGUMENTS = --build $(BUILD) --design $(ECO_DESIGN) --folder xcheck_eco --status-reads 16 --bus-start 4

.PHONY: eco-xcheck eco-xcheck-netlist eco-xcheck-bad

eco-xcheck: $(ECO_RTL)/.applied
	@python3 scripts/xcheck/xcheck.py $(ECO_XCHECK_ARGUMENTS) --name eco_rtl

# The netlist is written again on every run, so that the step never asks make to rebuild the
# ECO's database, whose stage rules go by date
eco-xcheck-netlist: check-cells
	@test -f $(ECO_XCHECK_DB) || { echo "xcheck: FAIL, no database $(ECO_XCHECK_DB)"; exit 1; }
	@mkdir -p $(ECO_XCHECK)
	@SCAN_DB=$(ECO_XCHECK_DB) SCAN_NETLIST=$(ECO_XCHECK_NETLIST) $(CHECK_OPENROAD) scripts/scan_shift/write_netlist.tcl \
	  > $(ECO_XCHECK)/write_netlist.log 2>&1 || { cat $(ECO_XCHECK)/write_netlist.log; exit 1; }
	@python3 scripts/xcheck/xcheck.py $(ECO_XCHECK_ARGUMENTS) --name eco_netlist --netlist $(ECO_XCHECK_NETLIST) \
	  --cells $(CHECK_CELLS)

# FAILING CASES
# RD_SPLIT_ERR must read X without the power-up masks of the split notice, and without
# either one alone
ECO_XCHECK_MASKS = tests/cases/eco_split_notice_reset_mask.sed tests/cases/eco_split_notice_live_mask.sed

eco-xcheck-bad: $(ECO_RTL)/.applied
	@python3 scripts/xcheck/xcheck.py $(ECO_XCHECK_ARGUMENTS) --name split_notice_unmasked \
	  $(addprefix --sed ,$(ECO_XCHECK_MASKS)) --sed-file rbit_ahb_regs.sv --expect-unknown 'STATUS[8]'
	@for mask in $(ECO_XCHECK_MASKS); do \
	  python3 scripts/xcheck/xcheck.py $(ECO_XCHECK_ARGUMENTS) --name $$(basename $$mask .sed) \
	    --sed $$mask --sed-file rbit_ahb_regs.sv --expect-unknown 'STATUS[8]' || exit 1; \
	done
	@echo "eco-xcheck-bad: STATUS.RD_SPLIT_ERR read X in all three faulty copies, as expected"
