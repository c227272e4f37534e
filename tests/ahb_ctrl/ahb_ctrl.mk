# CTRL READ AS ITS WRITE COMMITS
# The bench's ahb test writes CTRL only with values that leave EDGE_EN as it was before a read of
# CTRL, so a read of CTRL that returns the old EDGE_EN at the edge that commits its write passes
# it. tests/ahb_ctrl/ctrl_forward.patch adds the bench run ctrl_forward to a copy of the frozen
# bench (test_ctrl_forward in rbit_tb.sv): every CTRL write changes EDGE_EN and a read of CTRL
# follows it back to back, after one idle cycle and after two, and the bench model checks each
# read at the ports of rancagua_bit.
# - ahb-ctrl runs it on rtl/ with each seed of AHB_CTRL_SEEDS; each run must end in BENCH PASS.
# - ahb-ctrl-bad runs it on a copy of rtl/ whose commit decode no longer marks CTRL writable
#   (tests/ahb_ctrl/ahb_ctrl_forward.sed); the run must end in BENCH FAIL on a read of CTRL.
# A patch that does not apply exactly, an edit that changes nothing, a bench that does not build,
# a run that times out or gives no verdict all fail the target.
AHB_CTRL = $(BUILD)/ahb_ctrl
AHB_CTRL_PATCH = tests/ahb_ctrl/ctrl_forward.patch
AHB_CTRL_FAULT = tests/ahb_ctrl/ahb_ctrl_forward.sed
AHB_CTRL_SEEDS = 1 2 3 4
AHB_CTRL_BAD_SEED = 1
AHB_CTRL_EXPECT = AHB read 0x004 size 2: 0000000[01], expected 0000000[01]
AHB_CTRL_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
AHB_CTRL_FILES = python3 -c 'import json, sys; d = json.load(open("design.json")); \
  print(" ".join(sys.argv[1] + "/" + f if f.startswith(("rtl/", "tb/")) else f for f in d["files"] + d["bench"]["files"]))'
AHB_CTRL_CLOCKS = python3 -c 'import json; c = json.load(open("design.json"))["clocks"]; \
  print("+period_ns=%s +fabric_ns=%s" % (c[0]["period_ns"], c[1]["period_ns"]))'

.PHONY: ahb-ctrl ahb-ctrl-bad

# ahb_ctrl_build NAME: the patched bench on $(AHB_CTRL)/NAME/rtl, as $(AHB_CTRL)/NAME/obj/bench
define ahb_ctrl_build
	@cp -r tb $(AHB_CTRL)/$(1)/tb
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(AHB_CTRL)/$(1) \
	  -i $$(realpath $(AHB_CTRL_PATCH)) > $(AHB_CTRL)/$(1)/patch.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz' $(AHB_CTRL)/$(1)/patch.log; then \
	  cat $(AHB_CTRL)/$(1)/patch.log; echo "$(1): FAIL, $(AHB_CTRL_PATCH) does not apply exactly to tb/"; exit 1; \
	fi
	@$(AHB_CTRL_VERILATOR) --top-module rbit_tb --Mdir $(AHB_CTRL)/$(1)/obj -o bench $$($(AHB_CTRL_FILES) $(AHB_CTRL)/$(1)) \
	  > $(AHB_CTRL)/$(1)/build.log 2>&1 || { tail -20 $(AHB_CTRL)/$(1)/build.log; echo "$(1): FAIL, the bench did not build"; exit 1; }
endef

# ahb_ctrl_run NAME SEED: sets status (the exit status) and verdict (the last BENCH line) of one run
AHB_CTRL_RUN = ahb_ctrl_run() { \
  log=$(AHB_CTRL)/$$1/seed_$$2.log; \
  timeout 300 $(AHB_CTRL)/$$1/obj/bench +test=ctrl_forward +seed=$$2 $$($(AHB_CTRL_CLOCKS)) > $$log 2>&1; status=$$?; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
  if [ $$status -eq 124 ]; then echo "$$1: FAIL, seed $$2 timed out, see $$log"; return 1; fi; \
  if [ -z "$$verdict" ]; then echo "$$1: FAIL, seed $$2 gave no verdict, see $$log"; return 1; fi; \
  grep -E '^(ERROR|checks:)' $$log | head -5 | sed "s|^|$$1 seed $$2: |"; \
  return 0; }

ahb-ctrl:
	@rm -rf $(AHB_CTRL)/good && mkdir -p $(AHB_CTRL)/good && cp -r rtl $(AHB_CTRL)/good/rtl
	$(call ahb_ctrl_build,good)
	@$(AHB_CTRL_RUN); failed=""; \
	for seed in $(AHB_CTRL_SEEDS); do \
	  ahb_ctrl_run good $$seed || { failed="$$failed $$seed"; continue; }; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "ahb-ctrl: FAIL, +test=ctrl_forward on rtl/ failed with seeds$$failed"; exit 1; fi; \
	echo "ahb-ctrl: PASS, +test=ctrl_forward on rtl/ with seeds $(AHB_CTRL_SEEDS)"

ahb-ctrl-bad:
	@rm -rf $(AHB_CTRL)/bad && mkdir -p $(AHB_CTRL)/bad && cp -r rtl $(AHB_CTRL)/bad/rtl
	@sed -i -f $(AHB_CTRL_FAULT) $(AHB_CTRL)/bad/rtl/rbit_ahb_regs.sv
	@if diff -q rtl/rbit_ahb_regs.sv $(AHB_CTRL)/bad/rtl/rbit_ahb_regs.sv > /dev/null; then \
	  echo "ahb-ctrl-bad: FAIL, $(AHB_CTRL_FAULT) changed nothing"; exit 1; fi
	@diff rtl/rbit_ahb_regs.sv $(AHB_CTRL)/bad/rtl/rbit_ahb_regs.sv | sed 's/^/ahb-ctrl-bad: /'; true
	$(call ahb_ctrl_build,bad)
	@$(AHB_CTRL_RUN); ahb_ctrl_run bad $(AHB_CTRL_BAD_SEED) || exit 1; \
	if [ "$${verdict%%:*}" != "BENCH FAIL" ]; then echo "ahb-ctrl-bad: FAIL, '$$verdict' on the broken copy"; exit 1; fi; \
	grep -q -E '$(AHB_CTRL_EXPECT)' $(AHB_CTRL)/bad/seed_$(AHB_CTRL_BAD_SEED).log \
	  || { echo "ahb-ctrl-bad: FAIL, the run failed without a wrong read of CTRL"; exit 1; }; \
	echo "ahb-ctrl-bad: PASS, +test=ctrl_forward fails on a CTRL write not forwarded to its read"
