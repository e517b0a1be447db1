# Static IR checks

IR_DIR ?= $(SIGNOFF_DIR)/ir
IR_CHECK_DIR ?= $(BUILD_DIR)/ir_checks
CLOCK_CELLS_DB ?= $(LAYOUT_DIR)/13_finish.odb
CLOCK_CELLS_DEF ?=
CLOCK_CELLS_LIST ?= $(IR_CHECK_DIR)/core_clk_cells.txt
CLOCK_DROP_LIMIT ?= 1.6
IR_CASE_DIR ?= tests/cases/ir_clock_over
IR_MAP_DEF ?= $(wildcard $(dir $(IR_DIR:/=))layout/final.def)
IR_MAP_PREFIX ?= $(IR_CHECK_DIR)/ir

.PHONY: clock-tree-cells clock-buffer-drop clock-buffer-drop-fails ir-maps

# Trace the core_clk tree in the layout, or in CLOCK_CELLS_DEF with the kit's LEFs when it is set
clock-tree-cells:
	@mkdir -p $(IR_CHECK_DIR)
	CLOCK_DB=$(CLOCK_CELLS_DB) CLOCK_DEF=$(CLOCK_CELLS_DEF) CLOCK_LIST=$(CLOCK_CELLS_LIST) \
	  $(call pnr_command,scripts/clock_tree_cells.tcl,$(IR_CHECK_DIR)/clock_tree_cells.log)

# Supply loss at every core clock tree cell
clock-buffer-drop: clock-tree-cells
	$(PYTHON) scripts/clock_buffer_drop.py --cells $(CLOCK_CELLS_LIST) --ir-dir $(IR_DIR) --limit $(CLOCK_DROP_LIMIT)

# The same check must reject a buffer over the limit, and for that reason alone
clock-buffer-drop-fails:
	@mkdir -p $(IR_CHECK_DIR)
	if $(PYTHON) scripts/clock_buffer_drop.py --cells $(IR_CASE_DIR)/core_clk_cells.txt --ir-dir $(IR_CASE_DIR) \
	    --limit $(CLOCK_DROP_LIMIT) | tee $(IR_CHECK_DIR)/bad_case.log; then \
	  echo "The clock buffer check passed a buffer over the limit"; exit 1; \
	elif grep -q '^FAIL .* over $(CLOCK_DROP_LIMIT)%' $(IR_CHECK_DIR)/bad_case.log; then \
	  echo "The clock buffer check rejected the buffer over the limit, as it must"; \
	else \
	  echo "The clock buffer check failed the test case for another reason"; exit 1; \
	fi

# Drop maps of both rails
ir-maps:
	$(PYTHON) scripts/ir_map.py --ir-dir $(IR_DIR) $(if $(IR_MAP_DEF),--def $(IR_MAP_DEF)) --out $(IR_MAP_PREFIX) --caption

# Static drop estimate on a saved stage at both bump polarities, with the instance powers of an earlier sign-off run
# It ranks floorplans and grids before sign-off and judges nothing: its clock-cell figures are printed, not checked.
IR_ESTIMATE_STAGE ?= 13_finish
IR_ESTIMATE_POWER ?= $(SIGNOFF_DIR)/power/instances.tsv
IR_ESTIMATE_DIR ?= $(BUILD_DIR)/ir_estimate
IR_ESTIMATE_EDIT ?=
.PHONY: ir-estimate
ir-estimate:
	@mkdir -p $(IR_ESTIMATE_DIR)
	for polarity in $(BUMP_POLARITIES); do \
	  out=$(IR_ESTIMATE_DIR)/$(IR_ESTIMATE_STAGE)_$$polarity; \
	  IR_STAGE=$(IR_ESTIMATE_STAGE) IR_POWER=$(IR_ESTIMATE_POWER) IR_BUMPS=signoff/$(LEVEL).power.$$polarity.toml \
	    IR_LIMITS=$(SIGNOFF_LIMITS) IR_OUT=$$out IR_EDIT=$(IR_ESTIMATE_EDIT) \
	    $(call pnr_command,flow/ir_estimate.tcl,$$out.log) > $$out.out 2>&1 || { tail -n 20 $$out.out; exit 1; }; \
	  grep -E '^(Instance powers|Net|Worstcase IR drop|Percentage drop)' $$out.out; \
	  if [ -e $(LAYOUT_DIR)/$(IR_ESTIMATE_STAGE).odb ] && [ "$$(echo $(IR_ESTIMATE_STAGE) | cut -d_ -f1)" -ge 10 ]; then \
	    echo "Clock cells at $$polarity polarity (estimate):"; \
	    $(MAKE) --no-print-directory clock-buffer-drop IR_DIR=$$out CLOCK_CELLS_DB=$(LAYOUT_DIR)/$(IR_ESTIMATE_STAGE).odb \
	      CLOCK_CELLS_LIST=$$out/core_clk_cells.txt 2>&1 | grep -E '^(  clk|  [a-z_]+ +[A-Z]|FAIL|PASS|Worst)' | head -n 8 || true; \
	  fi; \
	done

# Power-virus power split into the clock tree, the SRAMs (estimate) and the rest, at sign-off's power and 1.25 times it
POWER_SPLIT_DIR ?= $(SIGNOFF_DIR)/power
.PHONY: power-split
power-split: clock-tree-cells
	$(PYTHON) scripts/power_split.py --power $(POWER_SPLIT_DIR) --limits $(SIGNOFF_LIMITS) \
	  --clock-cells $(CLOCK_CELLS_LIST)
