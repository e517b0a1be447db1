# Clock gate mutants

GATE_MUTANTS_DIR ?= $(BUILD_DIR)/gate_mutants
GATE_MUTANTS_SEED ?= 1
GATE_MUTANTS_JOBS ?= 3
GATE_MUTANTS_ONLY ?=

.PHONY: gate-mutants

# Give each mutant the simulator's cache in its own folder, since mutants run side by side.
# The script fills in the folder, the file list, the top, the seed and the plusargs of each run.
gate-mutants: SIM_DIR = {folder}

# Patch each gate in a copy of the RTL and run the bench and the unit benches on it
gate-mutants:
	mkdir -p $(GATE_MUTANTS_DIR)
	SIM_CMD="$(call sim_command,{files},{top},{seed},{plusargs})" \
	  $(PYTHON) scripts/gate_mutants.py --level $(LEVEL) --design $(DESIGN_FILE) --out $(GATE_MUTANTS_DIR) \
	  --rtl $(RTL_FILES) --models $(SIM_MODELS) --bench $(BENCH_FILES) --bench-top $(BENCH_TOP) \
	  --seed $(GATE_MUTANTS_SEED) --jobs $(GATE_MUTANTS_JOBS) $(if $(GATE_MUTANTS_ONLY),--only $(GATE_MUTANTS_ONLY))
