export DESIGN_NAME = rancagua_bit
export PLATFORM = asap7

# SOURCES
# The behavioural clock gate is swapped for the one on the kit's ICG cell
DESIGN_JSON ?= design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) not found)
endif
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
export VERILOG_FILES = $(patsubst rtl/rbit_clock_gate.sv,flow/rbit_clock_gate_cell.sv,$(RTL_FILES))
export VERILOG_INCLUDE_DIRS = $(shell jq -r '(.inc // [])[]' $(DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang

# CONSTRAINTS
# ABC maps for the bus clock period, given here rather than read out of the SDC. The
# project's make passes each grade's period on the command line.
export SDC_FILE ?= constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS ?= 1176

# MACROS
MACROS = fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
