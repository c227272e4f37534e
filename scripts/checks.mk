# PROJECT CHECKS
BUILD ?= build
CHECK_THREADS ?= 4
CHECK_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_CELLS = $(BUILD)/checks/asap7_cells.v
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

XCHECK_NETLIST ?= $(BUILD)/rancagua_bit/synth.v
SCAN_SHIFT_DB ?= $(BUILD)/rancagua_bit/final.odb
SCAN_SHIFT_CHAINS ?= $(BUILD)/rancagua_bit/scan_chains_final.tsv
VT_SHARE_DB ?= $(BUILD)/rancagua_bit/final.odb

.PHONY: xcheck xcheck-netlist xcheck-bad scan-shift scan-shift-bad scan-shift-netlist vt-share vt-share-bad check-cells

# Kit models under the LVT and SLVT names, written once for a build
check-cells: $(CHECK_CELLS)

$(CHECK_CELLS):
	@mkdir -p $(dir $(CHECK_CELLS))
	@PLATFORM_DIR=$(CHECK_PLATFORM) python3 scripts/scan_shift/cell_models.py $(CHECK_CELLS).part && mv $(CHECK_CELLS).part $(CHECK_CELLS)

# FOUR-STATE SIMULATION
xcheck:
	@python3 scripts/xcheck/xcheck.py --build $(BUILD)

# A database is written out as a netlist first
xcheck-netlist: check-cells
	@set -e; netlist=$(XCHECK_NETLIST); \
	case $$netlist in *.odb) \
	  mkdir -p $(BUILD)/xcheck; \
	  SCAN_DB=$$netlist SCAN_NETLIST=$(BUILD)/xcheck/netlist.v $(CHECK_OPENROAD) scripts/scan_shift/write_netlist.tcl \
	    > $(BUILD)/xcheck/write_netlist.log 2>&1 || { cat $(BUILD)/xcheck/write_netlist.log; exit 1; }; \
	  netlist=$(BUILD)/xcheck/netlist.v;; \
	esac; \
	python3 scripts/xcheck/xcheck.py --build $(BUILD) --name netlist --netlist $$netlist --cells $(CHECK_CELLS)

# ARVALID from a register without reset must be reported unknown
xcheck-bad:
	@python3 scripts/xcheck/xcheck.py --build $(BUILD) --name stale_arvalid \
	  --sed tests/cases/xcheck_stale_arvalid.sed --expect-unknown m_axi_arvalid

# SCAN SHIFT SIMULATION
SCAN_SHIFT_NETLIST = $(BUILD)/scan_shift/netlist.v

scan-shift-netlist:
	@mkdir -p $(dir $(SCAN_SHIFT_NETLIST))
	@SCAN_DB=$(SCAN_SHIFT_DB) SCAN_NETLIST=$(SCAN_SHIFT_NETLIST) $(CHECK_OPENROAD) scripts/scan_shift/write_netlist.tcl \
	  > $(BUILD)/scan_shift/write_netlist.log 2>&1 || { cat $(BUILD)/scan_shift/write_netlist.log; exit 1; }

scan-shift: check-cells scan-shift-netlist
	@python3 scripts/scan_shift/scan_shift.py --build $(BUILD) --netlist $(SCAN_SHIFT_NETLIST) \
	  --chains $(SCAN_SHIFT_CHAINS) --cells $(CHECK_CELLS)

# Two flops of chain 3 swapped in the order file must fail that chain
scan-shift-bad: check-cells scan-shift-netlist
	@awk -f tests/cases/scan_chains_swap.awk $(SCAN_SHIFT_CHAINS) > $(BUILD)/scan_shift/swapped.tsv
	@python3 scripts/scan_shift/scan_shift.py --build $(BUILD) --name swapped --netlist $(SCAN_SHIFT_NETLIST) \
	  --chains $(BUILD)/scan_shift/swapped.tsv --cells $(CHECK_CELLS) --expect-chain 3

# THRESHOLD VOLTAGE SHARES
vt-share:
	@mkdir -p $(BUILD)/vt_share
	@VT_DB=$(VT_SHARE_DB) $(CHECK_OPENROAD) scripts/vt_share.tcl > $(BUILD)/vt_share/vt_share.log 2>&1; status=$$?; \
	grep -E '^(vt_share|VT SHARE|Error)' $(BUILD)/vt_share/vt_share.log; exit $$status

# A limit of 0% and a copy with one SLVT scan flop must both fail
vt-share-bad:
	@mkdir -p $(BUILD)/vt_share
	@if VT_DB=$(VT_SHARE_DB) VT_SLVT_LIMIT=0 $(CHECK_OPENROAD) scripts/vt_share.tcl > $(BUILD)/vt_share/limit_0.log 2>&1; then \
	  echo "vt-share-bad: FAIL, a limit of 0% passed"; exit 1; \
	fi; \
	grep -q '^vt_share: FAIL SLVT' $(BUILD)/vt_share/limit_0.log || { cat $(BUILD)/vt_share/limit_0.log; exit 1; }; \
	grep '^vt_share: FAIL SLVT' $(BUILD)/vt_share/limit_0.log
	@VT_DB=$(VT_SHARE_DB) VT_SCRATCH=$(BUILD)/vt_share/slvt_flop.odb $(CHECK_OPENROAD) tests/cases/vt_slvt_flop.tcl \
	  > $(BUILD)/vt_share/slvt_flop_write.log 2>&1 || { cat $(BUILD)/vt_share/slvt_flop_write.log; exit 1; }
	@if VT_DB=$(BUILD)/vt_share/slvt_flop.odb $(CHECK_OPENROAD) scripts/vt_share.tcl > $(BUILD)/vt_share/slvt_flop.log 2>&1; then \
	  echo "vt-share-bad: FAIL, an SLVT scan flop passed"; exit 1; \
	fi; \
	grep -q '^vt_share: FAIL 1 of' $(BUILD)/vt_share/slvt_flop.log || { cat $(BUILD)/vt_share/slvt_flop.log; exit 1; }; \
	grep '^vt_share: FAIL 1 of' $(BUILD)/vt_share/slvt_flop.log
	@echo "vt-share-bad: both faulty inputs failed as expected"
