# Design tools

comma := ,
empty :=
space := $(empty) $(empty)
comma_list = $(subst $(space),$(comma),$(strip $(1)))

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_VTS ?= RVT,LVT,SLVT
synth_command = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
  lanes=$(LANES) threads=$(SYNTH_THREADS) vts=$(SYNTH_VTS) out=$(SYNTH_DIR) \
  sdc=$(FUNC_SDC) rtl=$(call comma_list,$(RTL_FILES))

# Place and route
PNR_TOOL := laypnr
PNR_THREADS ?= 8
pnr_command = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(2) $(1)
# Options of the router's own that flow stages take from a hook file
export PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation
SIM_TOOL := poppy
sim_command = $(SIM_TOOL) sim $(addprefix -D ,$(RTL_DEFINES)) -f $(1) --top $(2) --seed $(3) --threads 4 --cache $(SIM_DIR)/cache $(4)

# Four-state reset simulation, with the sources and plusargs appended
reset_sim_command = $(SIM_TOOL) sim $(addprefix -D ,$(RTL_DEFINES)) --top path_stepper_reset_tb --seed 1 --threads 4 --cache $(SIM_DIR)/cache

# Equivalence
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800
EQUIV_SCRIPT := tools/eqcheck.tcl
equiv_command = tclsh $(EQUIV_SCRIPT) netlist=$(1) rtl=$(call comma_list,$(RTL_FILES)) \
  lanes=$(LANES) out=$(EQUIV_DIR) stages=$(SYNTH_DIR)/stages threads=$(EQUIV_THREADS) budget=$(EQUIV_BUDGET)

# Equivalence with an earlier release's RTL, whose registers hold with multiplexers where the netlist has clock gates
equiv_release_command = tclsh $(EQUIV_SCRIPT) netlist=$(1) rtl=$(call comma_list,$(2)) \
  lanes=$(LANES) out=$(EQUIV_DIR)/release threads=$(EQUIV_THREADS) budget=$(EQUIV_BUDGET) clock_gates=as_enables

# Tool versions for the run records
tool_versions = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; eqcheck --version
