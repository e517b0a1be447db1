# Path stepper build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

# Levels
# The three-lane block keeps the build folders that it always had, and the four-lane derivative builds beside it.
# The RTL takes its lane count from a macro, which every synthesis, simulation and equivalence run of a level defines.
LEVEL ?= path_stepper
LEVELS := path_stepper path_stepper_lanes4
BUILD_DIR_path_stepper := build
BUILD_DIR_path_stepper_lanes4 := build/lanes4
ifeq ($(LEVEL),path_stepper)
LANES ?= 3
DESIGN_FILE := design.json
SIGNOFF_JOBS ?= 8
else ifeq ($(LEVEL),path_stepper_lanes4)
LANES ?= 4
DESIGN_FILE := designs/path_stepper_lanes4.json
# Sign-off's memory grows with the cell count, and 8 jobs no longer fit at four lanes.
SIGNOFF_JOBS ?= 4
else
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
BUILD_DIR := $(BUILD_DIR_$(LEVEL))
export LEVEL
RTL_DEFINES := PATH_STEPPER_LANES=$(LANES)

include tools/tools.mk

# Design files
design_list = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))$(1)))")
RTL_FILES := $(call design_list,['files'])
BENCH_FILES := $(call design_list,['bench']['files'])
BENCH_TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_FILE)'))['bench']['top'])")
MODEL_FILES := $(wildcard model/*.py)
SIM_MODELS := $(wildcard sim/*.sv)
FUNC_SDC := constraints/path_stepper_func.sdc
SHIFT_SDC := constraints/path_stepper_shift.sdc
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_LIMITS := signoff/$(LEVEL).limits.toml

# Build folders
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/path_stepper.v
SIM_DIR := $(BUILD_DIR)/sim
EQUIV_DIR := $(BUILD_DIR)/equiv
LAYOUT_DIR := $(BUILD_DIR)/layout
STAMP_DIR := $(BUILD_DIR)/stamps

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
include scripts/scan_shift.mk scripts/clock_checks.mk scripts/ir_checks.mk scripts/row_timing.mk scripts/fabric_report.mk scripts/ordinary_power.mk
include scripts/gate_mutants.mk
OWN_CHECKS := floorplan-check reset-sim scan-shift slvt-share core-skew row-timing clock-gating
# Each own check must reject a bad input
CHECK_FAILS := designs-check-fails floorplan-check-fails layout-check-fails reset-sim-fails reg-port-sim-fails scan-shift-fails slvt-share-fails core-skew-fails \
  clock-buffer-drop-fails views-check-fails row-timing-fails clock-gating-fails
# The checks on sign-off's static IR results, at each bump polarity
IR_CHECKS := ir-checks power-split
SIGNOFF_DIR := build/signoff/$(LEVEL)
SWAPPED_DIR := $(BUILD_DIR)/signoff_swapped
SIGNOFF_ARGS ?=

# Write a content sum of files and settings to a stamp that changes only when the sum does
content_stamp = mkdir -p $(dir $(1)) && { echo '$(3)'; sha256sum $(2); } > $(1).new \
  && { cmp -s $(1).new $(1) || mv $(1).new $(1); } && rm -f $(1).new

.PHONY: all model cases rom designs designs-check designs-check-fails bumps sim reg-port-sim reg-port-sim-fails reset-sim reset-sim-fails synth equiv early bench test test-level signoff ir-swapped ir-checks versions FORCE

all: synth

# Reference model
model:
	$(PYTHON) model/test_model.py

# Generated sources, committed with their generators
rom:
	$(PYTHON) model/gen_exp2_rom.py

cases:
	$(PYTHON) model/gen_cases.py

# The four-lane design file, written from design.json
LEVEL_DESIGN := $(PYTHON) scripts/level_design.py --level path_stepper_lanes4 --out designs/path_stepper_lanes4.json
designs:
	$(LEVEL_DESIGN)

designs-check:
	$(LEVEL_DESIGN) --check

# The same check must reject a design file that a changed design.json no longer gives
designs-check-fails:
	mkdir -p $(BUILD_DIR)/designs_check_fails
	$(PYTHON) -c "import json; d = json.load(open('design.json')); d['files'] = d['files'][:-1]; \
	  json.dump(d, open('$(BUILD_DIR)/designs_check_fails/design.json', 'w'), indent=2)"
	if $(LEVEL_DESIGN) --check --base $(BUILD_DIR)/designs_check_fails/design.json; then \
	  echo "The design file check passed a design.json with a file left out"; exit 1; \
	else \
	  echo "The design file check rejected the changed design.json, as it must"; \
	fi

# Bump feed points from the die and M9 straps of the power grid, at both polarities of the checkerboard
BUMP_POLARITIES := home swapped
bumps: $(POWER_GRID_DEF)
	for polarity in $(BUMP_POLARITIES); do \
	  tclsh scripts/bumps.tcl -polarity $$polarity $(POWER_GRID_DEF) > signoff/$(LEVEL).power.$$polarity.toml.new; \
	  mv signoff/$(LEVEL).power.$$polarity.toml.new signoff/$(LEVEL).power.$$polarity.toml; \
	done

# Testbench runs in the simulator, one for each run of the design file
$(SIM_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

sim: $(SIM_DIR)/files.f
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(DESIGN_FILE)'))['bench']['plusargs']))" > $(SIM_DIR)/runs.txt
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
	if $(MAKE) --no-print-directory reg-port-sim; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "Simulation: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Register port unit bench, with a core reset swept across writes and starts
REG_PORT_LIST := tb/unit/reg_port/reg_port.f
REG_PORT_DIR := $(SIM_DIR)/reg_port
reg-port-sim:
	mkdir -p $(REG_PORT_DIR)
	@echo "Running the register port bench on $(REG_PORT_LIST)"
	if $(call sim_command,$(REG_PORT_LIST),tb_reg_port,1,) > $(REG_PORT_DIR)/run.log 2>&1 \
	   && [ "$$(tail -n 1 $(REG_PORT_DIR)/run.log)" = "UNIT PASS" ]; then \
	  echo "  passed"; \
	else \
	  tail -n 12 $(REG_PORT_DIR)/run.log; echo "  FAILED, see $(REG_PORT_DIR)/run.log"; exit 1; \
	fi

# The bench must fail on a port that still requests the core after the core has answered
REG_PORT_BAD := $(REG_PORT_DIR)/bad
reg-port-sim-fails:
	mkdir -p $(REG_PORT_BAD)
	sed 's/req_to_core <= port_state_next == PORT_SENT;/req_to_core <= (port_state_next == PORT_SENT) || (port_state_next == PORT_ACK);/' \
	  rtl/ps_reg_port.sv > $(REG_PORT_BAD)/ps_reg_port.sv
	if cmp -s rtl/ps_reg_port.sv $(REG_PORT_BAD)/ps_reg_port.sv; then echo "The bad port could not be made from rtl/ps_reg_port.sv"; exit 1; fi
	sed 's|^rtl/ps_reg_port.sv$$|$(REG_PORT_BAD)/ps_reg_port.sv|' $(REG_PORT_LIST) > $(REG_PORT_BAD)/reg_port.f
	grep -qx '$(REG_PORT_BAD)/ps_reg_port.sv' $(REG_PORT_BAD)/reg_port.f
	$(call sim_command,$(REG_PORT_BAD)/reg_port.f,tb_reg_port,1,) > $(REG_PORT_BAD)/run.log 2>&1 || true
	grep -E "cases, [0-9]+ failed|cases run" $(REG_PORT_BAD)/run.log || true
	if [ "$$(tail -n 1 $(REG_PORT_BAD)/run.log)" = "UNIT FAIL" ]; then \
	  echo "The register port bench failed on the bad port, as it must"; \
	else \
	  echo "The register port bench did not fail on the bad port, see $(REG_PORT_BAD)/run.log"; exit 1; \
	fi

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
	@$(call content_stamp,$@,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,lanes=$(LANES) defines=$(RTL_DEFINES) vts=$(SYNTH_VTS))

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

# Equivalence of the synthesized netlist with release 1.2's RTL, the clock gates taken as load enables
# It runs outside CI: at three lanes the check left 5,729 compare points undecided after 1,800 s.
RELEASE_RTL_COMMIT ?= e6c9872
RELEASE_RTL_DIR := $(BUILD_DIR)/release_rtl
.PHONY: equiv-release
equiv-release: $(SYNTH_NETLIST)
	rm -rf $(RELEASE_RTL_DIR)
	mkdir -p $(RELEASE_RTL_DIR)
	git archive $(RELEASE_RTL_COMMIT) rtl | tar -x -C $(RELEASE_RTL_DIR)
	$(call equiv_release_command,$(SYNTH_NETLIST),$(addprefix $(abspath $(RELEASE_RTL_DIR))/,$(RTL_FILES)))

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
	  $(MAKE) --no-print-directory -k clock-buffer-drop ir-maps IR_DIR=$$dir/ir IR_MAP_PREFIX=$(IR_CHECK_DIR)/$${polarity} || status=1; \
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
# Both levels run side by side, each in its own build folder, with pinned thread counts that together fit the machine.
TEST_STEPS_path_stepper := designs-check bench reg-port-sim synth layout early equiv views views-check $(OWN_CHECKS) $(CHECK_FAILS) gate-mutants
TEST_STEPS_path_stepper_lanes4 := bench reg-port-sim synth layout early equiv floorplan-check reset-sim clock-gating gate-mutants
TEST_THREADS_path_stepper := PNR_THREADS=6 SIGNOFF_JOBS=8
TEST_THREADS_path_stepper_lanes4 := PNR_THREADS=8 SIGNOFF_JOBS=4

# A step that fails is a miss, unless signoff/pending lists it as LEVEL/STEP with the reason
test-level:
	mkdir -p $(BUILD_DIR)
	passed=0; failed=0; pending=0; failures=""; \
	for step in $(TEST_STEPS_$(LEVEL)); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  elif grep -q "^$(LEVEL)/$$step " signoff/pending; then \
	    pending=$$((pending + 1)); echo "=== $$step FAILED, listed in signoff/pending: $$(awk '$$1 == "$(LEVEL)/'$$step'" { $$1 = ""; print }' signoff/pending)"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed $$failed" > $(BUILD_DIR)/test_level.counts; \
	[ -z "$$failures" ] || echo "Failed steps of $(LEVEL):$$failures"; \
	echo "$(LEVEL): $$passed passed, $$failed failed, $$pending failed and listed in signoff/pending"; \
	[ $$failed -eq 0 ]

# Run every level's steps at once, each level's lines marked with its name
test:
	mkdir -p $(foreach level,$(LEVELS),$(BUILD_DIR_$(level)))
	rm -f $(foreach level,$(LEVELS),$(BUILD_DIR_$(level))/test_level.counts)
	pids=""; \
	$(foreach level,$(LEVELS),{ $(MAKE) --no-print-directory test-level LEVEL=$(level) $(TEST_THREADS_$(level)) 2>&1 \
	  | sed -u "s/^/$(level)| /"; } & pids="$$pids $$!"; ) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	passed=0; failed=0; \
	for counts in $(foreach level,$(LEVELS),$(BUILD_DIR_$(level))/test_level.counts); do \
	  if [ -s $$counts ]; then read -r level_passed level_failed < $$counts; else level_passed=0; level_failed=1; fi; \
	  passed=$$((passed + level_passed)); failed=$$((failed + level_failed)); \
	done; \
	echo "$$passed $$failed" > build/test.counts; \
	echo "All levels: $$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

versions:
	$(tool_versions)

FORCE:
