# LATE CHANGE: BENCH RUNS ON BROKEN COPIES
# Each case patches a copy of the changed RTL with a deliberate bug from tests/cases, builds the
# changed bench on it with Verilator and runs one named bench run. The case passes only if that
# run fails with the expected message. A patch that changes nothing, a run that passes, a run
# without the message and a run that times out all fail the case.
BENCH_CASES = $(BUILD)/eco_bench_cases
BENCH_CASE_COMMA := ,
BENCH_CASE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# design_eco.json names the copies under build/, which are mapped to the case's RTL and $(ECO_TB)
BENCH_CASE_FILES = python3 -c 'import json, sys; d = json.load(open("$(ECO_DESIGN)")); \
  print(" ".join(d["files"] + d["bench"]["files"]).replace("build/eco/rtl", sys.argv[1]).replace("build/eco/tb", sys.argv[2]))'
BENCH_CASE_PERIOD = python3 -c 'import json; print(json.load(open("$(ECO_DESIGN)"))["clocks"][0]["period_ns"])'

.PHONY: eco-notice-bad eco-review-bad

# Arguments: case name, patch, plusargs, expected message (an extended regular expression)
define bench_case
	@rm -rf $(BENCH_CASES)/$(1)
	@mkdir -p $(BENCH_CASES)/$(1)
	@cp -r $(ECO_RTL) $(BENCH_CASES)/$(1)/rtl
	@rm -f $(BENCH_CASES)/$(1)/rtl/.applied
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(BENCH_CASES)/$(1) \
	  -i $$(realpath $(2)) > $(BENCH_CASES)/$(1)/patch.log 2>&1 \
	  || { cat $(BENCH_CASES)/$(1)/patch.log; echo "$(1): FAIL, $(2) does not apply to $(ECO_RTL)"; exit 1; }
	@if diff -rq -x .applied $(ECO_RTL) $(BENCH_CASES)/$(1)/rtl > /dev/null; then \
	  echo "$(1): FAIL, $(2) changed nothing"; exit 1; \
	fi
	@$(BENCH_CASE_FILES) $(BENCH_CASES)/$(1)/rtl $(ECO_TB) > $(BENCH_CASES)/$(1)/files.txt
	@$(BENCH_CASE_VERILATOR) --top-module rbit_tb --Mdir $(BENCH_CASES)/$(1)/obj -o bench \
	  $$(cat $(BENCH_CASES)/$(1)/files.txt) > $(BENCH_CASES)/$(1)/build.log 2>&1 \
	  || { tail -20 $(BENCH_CASES)/$(1)/build.log; echo "$(1): FAIL, the bench did not build"; exit 1; }
	@timeout 300 $(BENCH_CASES)/$(1)/obj/bench $(3) +period_ns=$$($(BENCH_CASE_PERIOD)) \
	  > $(BENCH_CASES)/$(1)/run.log 2>&1; status=$$?; \
	log=$(BENCH_CASES)/$(1)/run.log; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, '$(3)' timed out, see $$log"; exit 1; fi; \
	if [ "$$(grep -v '^-' $$log | grep -v '^$$' | grep -v '^SIGNOFF' | tail -1)" = "BENCH PASS" ]; then \
	  echo "$(1): FAIL, '$(3)' passed with $(2)"; exit 1; \
	fi; \
	grep -m1 -E '$(4)' $$log || { tail -20 $$log; echo "$(1): FAIL, '$(3)' failed without the expected message"; exit 1; }; \
	echo "$(1): '$(3)' failed with $(2), as expected"
endef

# A split read error that arrives during an open notice handshake must still set STATUS.RD_SPLIT_ERR
eco-notice-bad: $(ECO_RTL)/.applied $(ECO_TB)/.applied
	$(call bench_case,eco-notice-bad,tests/cases/eco_notice_drop.patch,+test=split_status +seed=13,STATUS.RD_SPLIT_ERR is 0 on the AHB-Lite port between .* the model allows only 1)

# The last beat of a split read must carry the worst RRESP though the later burst returned first,
# and RD_ERR must follow RD_RESP when software cleared it before the last beat
eco-review-bad: $(ECO_RTL)/.applied $(ECO_TB)/.applied
	$(call bench_case,eco-review-bad-worst,tests/cases/eco_last_own_resp.patch,+test=split_errors +seed=12,fabric rdata: beat 11 RD_RESP 0$(BENCH_CASE_COMMA) expected 2$(BENCH_CASE_COMMA) the worst RRESP of a split read of 12 beats)
	$(call bench_case,eco-review-bad-rd-err,tests/cases/eco_rd_err_own_resp.patch,+test=split_status +seed=13,with RD_ERR cleared in between: RD_ERR and RD_SPLIT_ERR must be 1)
