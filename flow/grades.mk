# SPEED GRADES
# GRADE=1g builds the 1 GHz grade from the changed design's RTL, in a results folder of its
# own and on its own pinned thread count. Without GRADE every setting is the released one.
GRADE ?=
GRADE_THREADS ?= 4

ifeq ($(GRADE),1g)
FLOW_RESULTS = $(BUILD)/rancagua_bit_1g
DESIGN_JSON = design_1g.json
FLOW_SDC = constraints/1g/func.sdc
SDC_DIR = constraints/1g
FLOW_THREADS = $(GRADE_THREADS)
GRADE_RTL = $(BUILD)/eco/rtl/.applied

# Synthesis
SYNTH_PERIOD_PS = 1000

# Floorplan and macros
PLANNED_UTILIZATION = 53.5
MACRO_ECO_ROOM = 0

# Power grid
PDN_MACRO_PITCH = 1.35

# Clock trees and hold repair (flow/cts.tcl, flow/route.tcl)
CTS_STRAY_UM = 40
CTS_RF_ADDRESS_SPLIT = 1
HOLD_SETUP_ROOM_PS = 120

# Gated clock branches balanced on the extracted routed layout (flow/clock_eco.tcl)
CLOCK_ECO = 1

# Flops taken to SLVT by the repairs go back to LVT in the ECO rounds (flow/eco.tcl)
ECO_LVT_FLOPS = 1

# The ECO rounds time their repairs as in release 1.2, and no threshold swaps follow them
ECO_KEPT_PARASITICS = 0
VT_SWAP_STAGE = 0

# Gates whose registers read over 345 ps at SS on the extraction hang on an earlier buffer of
# the same clock (flow/late_gates.tcl)
LATE_GATES = 1

# No spare cells in the grade
SPARE_CLUSTERS = 0

# Hand-off views, in a folder of their own, and the run whose final database gave the committed
# ones in views/1g
VIEWS = $(BUILD)/views_1g
VIEWS_COMMITTED = views/1g
VIEWS_RUN ?= repair-2
else ifneq ($(GRADE),)
$(error GRADE=$(GRADE) is not a grade; the only one besides the released designs is 1g)
endif

# RELEASED SETTINGS
FLOW_RESULTS ?= $(BUILD)/rancagua_bit
SDC_DIR ?= constraints
SYNTH_PERIOD_PS ?= 1176
PLANNED_UTILIZATION ?= 53.0
MACRO_ECO_ROOM ?= 1
PDN_MACRO_PITCH ?= 2.7
GRADE_RTL ?=
CTS_DELAY_BUFFER_DERATE ?=
CTS_STRAY_UM ?=
CTS_RF_ADDRESS_SPLIT ?=
HOLD_SETUP_ROOM_PS ?=
CLOCK_ECO ?=
LATE_GATES ?=
ECO_LVT_FLOPS ?=
# Spare cell clusters placed after global placement (flow/spares.tcl)
SPARE_CLUSTERS ?= 1
# The ECO rounds' repairs keep the extracted parasitics of the nets that they don't change
ECO_KEPT_PARASITICS ?= 1
# Threshold swaps on the extracted second round, ahead of finishing
VT_SWAP_STAGE ?= 1
