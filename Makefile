# Path stepper build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

LANES ?= 3
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# Design files
design_list = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))$(1)))")
RTL_FILES := $(call design_list,['files'])
BENCH_FILES := $(call design_list,['bench']['files'])
BENCH_TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['bench']['top'])")
MODEL_FILES := $(wildcard model/*.py)
SIM_MODELS := $(wildcard sim/*.sv)
FUNC_SDC := constraints/path_stepper_func.sdc
SHIFT_SDC := constraints/path_stepper_shift.sdc
SIGNOFF_CONFIG := signoff/path_stepper.toml
SIGNOFF_JOBS ?= 8

# Build folders
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/path_stepper.v
SIM_DIR := build/sim
EQUIV_DIR := build/equiv
LAYOUT_DIR := build/layout
STAMP_DIR := build/stamps

# Layout stages, from the flow's own rules
export NETLIST := $(SYNTH_NETLIST)
export SDC_FILES := $(FUNC_SDC)
export LAYOUT_DIR
-include flow/flow.mk
LAYOUT_NETLISTS ?=
PLACED_DEF ?=
POWER_GRID_DEF ?= $(LAYOUT_DIR)/5_pdn.def

# Hand-off views and the project's own checks
include flow/views.mk
include scripts/scan_shift.mk scripts/clock_checks.mk scripts/ir_checks.mk
OWN_CHECKS := floorplan-check reset-sim scan-shift slvt-share core-skew
# Each own check must reject a bad input
CHECK_FAILS := floorplan-check-fails layout-check-fails reset-sim-fails scan-shift-fails slvt-share-fails core-skew-fails \
  clock-buffer-drop-fails views-check-fails
# The checks on sign-off's static IR results, at each bump polarity
IR_CHECKS := ir-checks power-split
SIGNOFF_DIR := build/signoff/path_stepper
SWAPPED_DIR := build/signoff_swapped
SIGNOFF_ARGS ?=

# Write a content sum of files and settings to a stamp that changes only when the sum does
content_stamp = mkdir -p $(dir $(1)) && { echo '$(3)'; sha256sum $(2); } > $(1).new \
  && { cmp -s $(1).new $(1) || mv $(1).new $(1); } && rm -f $(1).new

.PHONY: all model cases rom bumps sim reset-sim reset-sim-fails synth equiv early bench test signoff ir-swapped ir-checks versions FORCE

all: synth

# Reference model
model:
	$(PYTHON) model/test_model.py

# Generated sources, committed with their generators
rom:
	$(PYTHON) model/gen_exp2_rom.py

cases:
	$(PYTHON) model/gen_cases.py

# Bump feed points from the die and M9 straps of the power grid, at both polarities of the checkerboard
BUMP_POLARITIES := home swapped
bumps: $(POWER_GRID_DEF)
	for polarity in $(BUMP_POLARITIES); do \
	  tclsh scripts/bumps.tcl -polarity $$polarity $(POWER_GRID_DEF) > signoff/path_stepper.power.$$polarity.toml.new; \
	  mv signoff/path_stepper.power.$$polarity.toml.new signoff/path_stepper.power.$$polarity.toml; \
	done

# Testbench runs in the simulator, one for each run of design.json
$(SIM_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

sim: $(SIM_DIR)/files.f
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(SIM_DIR)/runs.txt
	passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  echo "Running $$name"; \
	  if $(call sim_command,$(SIM_DIR)/files.f,$(BENCH_TOP),1,$$plusargs +period_ns=0.7407) > $(SIM_DIR)/$$name.log 2>&1 \
	     && [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "  passed"; \
	  else \
	    failed=$$((failed + 1)); echo "  FAILED, see $(SIM_DIR)/$$name.log"; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "Simulation: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Four-state reset simulation
reset-sim:
	SIM_CMD="$(reset_sim_command)" RESET_SIM_DIR=$(SIM_DIR)/reset scripts/reset_sim.sh $(RESET_SIM_ARGS)

# The same simulation must fail when the core's reset is left out
reset-sim-fails:
	if $(MAKE) --no-print-directory reset-sim RESET_SIM_ARGS=+skip_reset=core SIM_DIR=$(SIM_DIR)/reset_fails; then \
	  echo "The reset simulation passed without the core reset"; exit 1; \
	else \
	  echo "The reset simulation failed without the core reset, as it must"; \
	fi

# Synthesis
$(STAMP_DIR)/synth.sum: FORCE
	@$(call content_stamp,$@,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,lanes=$(LANES) vts=$(SYNTH_VTS))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(synth_command) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.rpt

synth: $(SYNTH_NETLIST)

# Equivalence of the last netlist that the flow wrote, else the synthesized one
equiv: $(SYNTH_NETLIST)
	netlist=$(lastword $(SYNTH_NETLIST) $(wildcard $(LAYOUT_NETLISTS))); \
	$(call content_stamp,$(STAMP_DIR)/equiv.sum,$$netlist $(RTL_FILES) $(EQUIV_SCRIPT) tools/tools.mk,lanes=$(LANES)); \
	if [ -e $(STAMP_DIR)/equiv.pass ] && [ $(STAMP_DIR)/equiv.pass -nt $(STAMP_DIR)/equiv.sum ]; then \
	  echo "Equivalence of $$netlist already proved"; \
	else \
	  rm -f $(STAMP_DIR)/equiv.pass; \
	  $(call equiv_command,$$netlist); \
	  touch $(STAMP_DIR)/equiv.pass; \
	fi

# Sign-off runs
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

early: $(SYNTH_NETLIST)
	input=$(firstword $(wildcard $(PLACED_DEF)) $(SYNTH_NETLIST)); \
	echo "Early sign-off on $$input"; \
	signoff run $(SIGNOFF_CONFIG) --early $$input

# Sign-off's IR check at the swapped bump polarity, which every other copy in an east-west row sees
ir-swapped:
	signoff run $(SIGNOFF_CONFIG) --only ir -D polarity=swapped --out $(SWAPPED_DIR) -j $(SIGNOFF_JOBS)
	$(PYTHON) -c "import json, sys; r = json.load(open('$(SWAPPED_DIR)/report.json')); \
	  c = r['checks'].get('ir', {}); print('ir at swapped polarity:', c.get('status', 'not run')); \
	  [print(' ', i['name'], i['status'], i['text']) for i in c.get('items', [])]; \
	  sys.exit(0 if c.get('status') == 'pass' else 1)"

# The clock-buffer check and the drop maps on the IR results of both polarities
ir-checks:
	status=0; \
	for entry in home=$(SIGNOFF_DIR) swapped=$(SWAPPED_DIR); do \
	  polarity=$${entry%%=*}; dir=$${entry#*=}; \
	  echo "=== IR checks at $$polarity polarity, from $$dir"; \
	  $(MAKE) --no-print-directory -k clock-buffer-drop ir-maps IR_DIR=$$dir/ir IR_MAP_PREFIX=build/ir_checks/$${polarity} || status=1; \
	done; \
	exit $$status

# Whole sign-off from a clean build, then the swapped polarity's IR and the project's own checks
signoff:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR) $(STAMP_DIR) $(HANDOFF_DIR)
	$(MAKE) synth layout views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) ir-swapped || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(IR_CHECKS) || status=1; \
	exit $$status

# Continuous integration
TEST_STEPS := bench synth layout early equiv views views-check $(OWN_CHECKS) $(CHECK_FAILS)

# A step that fails is a miss, unless signoff/pending lists it by its target name with the reason
test:
	mkdir -p build
	passed=0; failed=0; pending=0; failures=""; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  elif grep -q "^$$step " signoff/pending; then \
	    pending=$$((pending + 1)); echo "=== $$step FAILED, listed in signoff/pending: $$(grep "^$$step " signoff/pending | cut -c38-)"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed $$failed" > build/test.counts; \
	[ -z "$$failures" ] || echo "Failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed, $$pending failed and listed in signoff/pending"; \
	[ $$failed -eq 0 ]

versions:
	$(tool_versions)

FORCE:
