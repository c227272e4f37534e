# POINTER SETTLING AFTER A FIFO CLEAR
SETTLE_MK := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
SETTLE_THREADS ?= 4
SETTLE_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
SETTLE_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(SETTLE_KIT)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,32x46 64x64 128x64,$(SETTLE_KIT)/fakeregfile_$(macro).lib)

# name, database, SS parasitics, extra settings
define pointer_settle
	@mkdir -p $(BUILD)/pointer_settle
	@export SETTLE_DB=$(2) SETTLE_SPEF=$(3) SETTLE_LIBERTY='$(SETTLE_LIBERTY)' $(4); \
	openroad -exit -no_init -threads $(SETTLE_THREADS) scripts/pointer_settle.tcl > $(BUILD)/pointer_settle/$(1).log 2>&1; \
	status=$$?; grep -E '^(pointer_settle|Error|\[ERROR)' $(BUILD)/pointer_settle/$(1).log; \
	if [ $$status -eq 0 ] && ! grep -q '^pointer_settle: PASS' $(BUILD)/pointer_settle/$(1).log; then status=1; fi; \
	exit $$status
endef

.PHONY: pointer-settle eco-pointer-settle pointer-settle-bad

pointer-settle:
	$(call pointer_settle,frozen,$(BUILD)/rancagua_bit/final.odb,$(BUILD)/views/rancagua_bit_SS.spef)

eco-pointer-settle:
	$(call pointer_settle,eco,$(BUILD)/rancagua_bit_eco/final.odb,$(BUILD)/views_eco/rancagua_bit_SS.spef)

# Resets of 2 cycles leave the fabric pointer no time to settle, so this run must fail
pointer-settle-bad:
	@rm -f $(BUILD)/pointer_settle/short.log; \
	if $(MAKE) --no-print-directory -f $(SETTLE_MK) pointer-settle-short BUILD=$(BUILD) > /dev/null 2>&1; then \
	  echo "pointer-settle-bad: FAIL, resets of 2 cycles passed"; exit 1; \
	fi; \
	grep -E '^pointer_settle: FAIL' $(BUILD)/pointer_settle/short.log || \
	  { echo "pointer-settle-bad: FAIL, the short resets did not fail on a margin"; exit 1; }; \
	grep -qE '^pointer_settle: .*fabric_clk to bus_clk .* FAIL$$' $(BUILD)/pointer_settle/short.log || \
	  { echo "pointer-settle-bad: FAIL, no fabric pointer failed its bound"; exit 1; }; \
	echo "pointer-settle-bad: resets of 2 cycles failed as expected"

.PHONY: pointer-settle-short
pointer-settle-short:
	$(call pointer_settle,short,$(BUILD)/rancagua_bit/final.odb,$(BUILD)/views/rancagua_bit_SS.spef,SETTLE_FSIDE_CYCLES=2 SETTLE_RESET_CYCLES=2)
