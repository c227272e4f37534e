# POWER-UP ACKNOWLEDGE
# The bench's power_up test starts from time 0 with all three resets low, which no run of the
# bench list does, so it runs here on its own build of the frozen bench. power-up-bad runs it on
# a copy whose BRST_ACK is cleared in an edge reset, and must see it fail.
POWER_UP = $(BUILD)/power_up
POWER_UP_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
POWER_UP_FILES = python3 -c 'import json, sys; d = json.load(open("design.json")); \
  print(" ".join(d["files"] + d["bench"]["files"]).replace("rtl/", sys.argv[1] + "/"))'
POWER_UP_PERIOD = python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'
POWER_UP_ARGS = +test=power_up +seed=15

.PHONY: power-up power-up-bad

# Arguments: run name, RTL folder; the exit status is the bench's verdict
define power_up_run
	mkdir -p $(POWER_UP)/$(1); \
	$(POWER_UP_VERILATOR) --top-module rbit_tb --Mdir $(POWER_UP)/$(1)/obj -o bench $$($(POWER_UP_FILES) $(2)) \
	  > $(POWER_UP)/$(1)/build.log 2>&1 || { tail -20 $(POWER_UP)/$(1)/build.log; echo "power-up: FAIL, the bench did not build"; exit 1; }; \
	timeout 300 $(POWER_UP)/$(1)/obj/bench $(POWER_UP_ARGS) +period_ns=$$($(POWER_UP_PERIOD)) > $(POWER_UP)/$(1)/run.log 2>&1; \
	status=$$?; \
	[ $$status -ne 124 ] || { echo "power-up: FAIL, $(1) timed out"; exit 1; }; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_UP)/$(1)/run.log | tail -1); \
	[ -n "$$verdict" ] || { echo "power-up: FAIL, $(1) gave no verdict, see $(POWER_UP)/$(1)/run.log"; exit 1; }
endef

power-up:
	@rm -rf $(POWER_UP)/rtl_run
	@$(call power_up_run,rtl_run,rtl); \
	grep -E '^ERROR' $(POWER_UP)/rtl_run/run.log | head -5; \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "power-up: PASS, $(POWER_UP_ARGS) on rtl/"; \
	else echo "power-up: FAIL, $$verdict, see $(POWER_UP)/rtl_run/run.log"; exit 1; fi

power-up-bad:
	@rm -rf $(POWER_UP)/bad && mkdir -p $(POWER_UP)/bad && cp -r rtl $(POWER_UP)/bad/rtl
	@sed -i 's/^\(\s*ack_q <= ack_next\);/\1 \& !edge_rst;/' $(POWER_UP)/bad/rtl/rbit_edge.sv
	@grep -q 'ack_q <= ack_next & !edge_rst;' $(POWER_UP)/bad/rtl/rbit_edge.sv || { echo "power-up-bad: FAIL, the copy was not changed"; exit 1; }
	@$(call power_up_run,bad_run,$(POWER_UP)/bad/rtl); \
	if [ "$${verdict%%:*}" = "BENCH FAIL" ] && grep -q 'BUS_RESET must be 0' $(POWER_UP)/bad_run/run.log; then \
	  grep -m1 'BUS_RESET must be 0' $(POWER_UP)/bad_run/run.log; echo "power-up-bad: PASS, the bench fails on a BRST_ACK cleared in an edge reset"; \
	else echo "power-up-bad: FAIL, $$verdict on the broken copy"; exit 1; fi
