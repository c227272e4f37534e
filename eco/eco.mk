# LATE CHANGE: PATCHED RTL
BUILD ?= build
ECO_RTL = $(BUILD)/eco/rtl
ECO_PATCHES = $(sort $(wildcard eco/rtl/*.patch))
ECO_DESIGN = design_eco.json

.PHONY: eco-rtl eco-rtl-check eco-rtl-bad eco-rtl-apply

# A patch that needs fuzz or an offset fails too, since the file it meets is then no
# longer the frozen one that it was written against. An empty patch fails as well.
define eco_apply
	@rm -rf $(2)/rtl
	@mkdir -p $(2)
	@cp -r $(1) $(2)/rtl
	@for patch in $(ECO_PATCHES); do \
	  log=$$(patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -p1 -d $(2) -i $$(realpath $$patch) 2>&1); \
	  status=$$?; \
	  echo "$$log" | sed "s|^|$$patch: |"; \
	  if [ $$status -ne 0 ] || echo "$$log" | grep -qiE 'offset|fuzz'; then \
	    echo "eco-rtl: FAIL, $$patch does not apply exactly to $(1)"; \
	    exit 1; \
	  fi; \
	  if ! echo "$$log" | grep -q '^patching file'; then \
	    echo "eco-rtl: FAIL, $$patch changes no file"; \
	    exit 1; \
	  fi; \
	done
endef

eco-rtl: $(ECO_RTL)/.applied

$(ECO_RTL)/.applied: $(wildcard rtl/*.sv rtl/macros/*.sv) $(ECO_PATCHES) eco/eco.mk
	@test -n "$(ECO_PATCHES)" || { echo "eco-rtl: FAIL, no patch in eco/rtl"; exit 1; }
	$(call eco_apply,rtl,$(BUILD)/eco)
	@touch $@
	@echo "eco-rtl: $(words $(ECO_PATCHES)) patches applied in $(ECO_RTL)"

# LINT OF THE PATCHED COPY
# design_eco.json names the copy under build/, which is mapped to $(BUILD). Apart from
# its files it must equal design.json.
eco-rtl-check: $(ECO_RTL)/.applied
	@mkdir -p $(BUILD)/eco/lint
	@python3 eco/eco_files.py design.json $(ECO_DESIGN) $(BUILD) > $(BUILD)/eco/lint/files.txt
	@verilator --lint-only --top-module $$(sed -n 1p $(BUILD)/eco/lint/files.txt) $$(sed -n 2p $(BUILD)/eco/lint/files.txt) \
	  > $(BUILD)/eco/lint/verilator.log 2>&1; status=$$?; \
	grep -E '^%(Warning|Error)' $(BUILD)/eco/lint/verilator.log; \
	if [ $$status -ne 0 ] || grep -qE '^%(Warning|Error)' $(BUILD)/eco/lint/verilator.log; then \
	  echo "eco-rtl-check: FAIL, see $(BUILD)/eco/lint/verilator.log"; exit 1; \
	fi; \
	echo "eco-rtl-check: PASS, Verilator lint of $$(sed -n 2p $(BUILD)/eco/lint/files.txt | wc -w) files in $(ECO_RTL)"

# FAILING CASES
# The patches must not apply to a frozen file with an edited context line, nor to one
# whose lines have moved, and an empty patch must fail. The lint must fail on a patched copy with the reorder buffer's
# sideband register cut back to its frozen width, and on a design file that lacks a file.
ECO_BAD = $(BUILD)/eco_bad

eco-rtl-bad: $(ECO_RTL)/.applied
	@rm -rf $(ECO_BAD)
	@mkdir -p $(ECO_BAD)/edited $(ECO_BAD)/moved $(ECO_BAD)/narrow/eco
	@cp -r rtl $(ECO_BAD)/edited/rtl
	@sed -i 's/logic \[2:0\] read_side_q;/logic [2:0] read_side_q;   \/\/ sideband/' $(ECO_BAD)/edited/rtl/rbit_rob.sv
	@cp -r rtl $(ECO_BAD)/moved/rtl
	@sed -i '1i // moved' $(ECO_BAD)/moved/rtl/rbit_ahb_regs.sv
	@mkdir -p $(ECO_BAD)/empty
	@cp -r rtl $(ECO_BAD)/empty/rtl
	@: > $(ECO_BAD)/empty.patch
	@for case in edited moved empty; do \
	  patches="$(ECO_PATCHES)"; \
	  [ $$case = empty ] && patches="$$patches $(ECO_BAD)/empty.patch"; \
	  if $(MAKE) --no-print-directory -f eco/eco.mk eco-rtl-apply ECO_SOURCE=$(ECO_BAD)/$$case/rtl \
	       ECO_TARGET=$(ECO_BAD)/$$case/out ECO_PATCHES="$$patches" > $(ECO_BAD)/$$case.log 2>&1; then \
	    echo "eco-rtl-bad: FAIL, the patches applied to the $$case copy"; exit 1; \
	  fi; \
	  grep 'eco-rtl: FAIL' $(ECO_BAD)/$$case.log || { cat $(ECO_BAD)/$$case.log; exit 1; }; \
	done
	@cp -r $(ECO_RTL) $(ECO_BAD)/narrow/eco/rtl
	@sed -i 's/logic \[3:0\] read_side_q;/logic [2:0] read_side_q;/' $(ECO_BAD)/narrow/eco/rtl/rbit_rob.sv
	@touch $(ECO_BAD)/narrow/eco/rtl/.applied
	@if $(MAKE) --no-print-directory -f eco/eco.mk eco-rtl-check BUILD=$(ECO_BAD)/narrow > $(ECO_BAD)/narrow.log 2>&1; then \
	  echo "eco-rtl-bad: FAIL, the lint passed the narrowed copy"; exit 1; \
	fi
	@grep 'eco-rtl-check: FAIL' $(ECO_BAD)/narrow.log || { cat $(ECO_BAD)/narrow.log; exit 1; }
	@sed '/rbit_rob.sv/d' $(ECO_DESIGN) > $(ECO_BAD)/design_eco.json
	@if python3 eco/eco_files.py design.json $(ECO_BAD)/design_eco.json $(BUILD) > $(ECO_BAD)/design.log 2>&1; then \
	  echo "eco-rtl-bad: FAIL, a design file without the reorder buffer passed"; exit 1; \
	fi
	@grep 'eco-rtl-check: FAIL' $(ECO_BAD)/design.log || { cat $(ECO_BAD)/design.log; exit 1; }
	@echo "eco-rtl-bad: every bad copy was rejected, as expected"

eco-rtl-apply:
	$(call eco_apply,$(ECO_SOURCE),$(ECO_TARGET))

# LATE CHANGE: PATCHED BENCH AND MODEL
# The bench and the response-loop model take the change as patches too, applied to copies in
# $(BUILD)/eco/tb and $(BUILD)/eco/model under the same rules as the RTL.
ECO_TB = $(BUILD)/eco/tb
ECO_TB_PATCHES = $(sort $(wildcard eco/tb/*.patch))
ECO_MODEL = $(BUILD)/eco/model
ECO_MODEL_PATCHES = $(sort $(wildcard eco/model/*.patch))
ECO_MODEL_RUN = $(BUILD)/eco/model_run

.PHONY: eco-tb eco-tb-apply eco-tb-bad eco-model eco-model-bad

# Arguments: source folder, target folder, patches, target name
define eco_apply_copy
	@rm -rf $(2)
	@mkdir -p $(dir $(2))
	@cp -r $(1) $(2)
	@for patch in $(3); do \
	  log=$$(patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -p2 -d $(2) -i $$(realpath $$patch) 2>&1); \
	  status=$$?; \
	  echo "$$log" | sed "s|^|$$patch: |"; \
	  if [ $$status -ne 0 ] || echo "$$log" | grep -qiE 'offset|fuzz'; then \
	    echo "$(4): FAIL, $$patch does not apply exactly to $(1)"; \
	    exit 1; \
	  fi; \
	  if ! echo "$$log" | grep -q '^patching file'; then \
	    echo "$(4): FAIL, $$patch changes no file"; \
	    exit 1; \
	  fi; \
	done
endef

eco-tb: $(ECO_TB)/.applied

$(ECO_TB)/.applied: $(wildcard tb/*.sv) $(ECO_TB_PATCHES) eco/eco.mk
	@test -n "$(ECO_TB_PATCHES)" || { echo "eco-tb: FAIL, no patch in eco/tb"; exit 1; }
	$(call eco_apply_copy,tb,$(ECO_TB),$(ECO_TB_PATCHES),eco-tb)
	@touch $@
	@echo "eco-tb: $(words $(ECO_TB_PATCHES)) patches applied in $(ECO_TB)"

eco-tb-apply:
	$(call eco_apply_copy,$(ECO_SOURCE),$(ECO_TARGET),$(ECO_TB_PATCHES),eco-tb)

$(ECO_MODEL)/.applied: $(wildcard model/*) $(ECO_MODEL_PATCHES) eco/eco.mk
	@test -n "$(ECO_MODEL_PATCHES)" || { echo "eco-model: FAIL, no patch in eco/model"; exit 1; }
	$(call eco_apply_copy,model,$(ECO_MODEL),$(ECO_MODEL_PATCHES),eco-model)
	@touch $@
	@echo "eco-model: $(words $(ECO_MODEL_PATCHES)) patch applied in $(ECO_MODEL)"

# Only the response-loop model changes. It runs outside CI, like make model.
eco-model: $(ECO_MODEL)/.applied
	@command -v rumur > /dev/null || { echo "eco-model: FAIL, rumur is not installed (apt package rumur)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(ECO_MODEL)/model.mk model MODEL_BUILD=$(ECO_MODEL_RUN) MODEL_NAMES=response_loop

# FAILING CASES OF THE BENCH AND MODEL
# The bench patches must not apply to a copy whose lines have moved, and the model must fail its
# worst-response invariant when the last beat leaves with its own response, as in the frozen design.
ECO_TB_BAD = $(BUILD)/eco_tb_bad
ECO_MODEL_BAD = $(BUILD)/eco_model_bad

eco-tb-bad:
	@rm -rf $(ECO_TB_BAD)
	@mkdir -p $(ECO_TB_BAD)
	@cp -r tb $(ECO_TB_BAD)/moved
	@sed -i -f tests/cases/eco_tb_moved.sed $(ECO_TB_BAD)/moved/rbit_model.sv
	@if $(MAKE) --no-print-directory -f eco/eco.mk eco-tb-apply ECO_SOURCE=$(ECO_TB_BAD)/moved \
	     ECO_TARGET=$(ECO_TB_BAD)/out/tb > $(ECO_TB_BAD)/moved.log 2>&1; then \
	  echo "eco-tb-bad: FAIL, the patches applied to the moved copy"; exit 1; \
	fi
	@grep 'eco-tb: FAIL' $(ECO_TB_BAD)/moved.log || { cat $(ECO_TB_BAD)/moved.log; exit 1; }
	@echo "eco-tb-bad: the moved copy was rejected, as expected"

eco-model-bad: $(ECO_MODEL)/.applied
	@command -v rumur > /dev/null || { echo "eco-model-bad: FAIL, rumur is not installed (apt package rumur)"; exit 1; }
	@rm -rf $(ECO_MODEL_BAD)
	@mkdir -p $(ECO_MODEL_BAD)/model
	@cp $(ECO_MODEL)/model.mk $(ECO_MODEL_BAD)/model/
	@sed -f tests/cases/eco_model_own_resp.sed $(ECO_MODEL)/response_loop.m > $(ECO_MODEL_BAD)/model/response_loop.m
	@if cmp -s $(ECO_MODEL)/response_loop.m $(ECO_MODEL_BAD)/model/response_loop.m; then \
	  echo "eco-model-bad: FAIL, tests/cases/eco_model_own_resp.sed changed nothing"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory -f $(ECO_MODEL_BAD)/model/model.mk model MODEL_BUILD=$(ECO_MODEL_BAD)/run \
	     MODEL_NAMES=response_loop > $(ECO_MODEL_BAD)/model.log 2>&1; then \
	  echo "eco-model-bad: FAIL, the model passed with the last beat's own response"; exit 1; \
	fi
	@grep 'invariant "the last beat of a split read carries the worst response of the read" failed' \
	  $(ECO_MODEL_BAD)/run/response_loop.log || { cat $(ECO_MODEL_BAD)/model.log; exit 1; }
	@echo "eco-model-bad: the invariant failed with the last beat's own response, as expected"
