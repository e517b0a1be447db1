# Scan shift simulation

SCAN_SHIFT_DIR ?= $(BUILD_DIR)/scan_shift
SCAN_SHIFT_FAILS_DIR ?= $(BUILD_DIR)/scan_shift_fails
SCAN_SHIFT_NETLIST ?= $(LAYOUT_DIR)/13_finish.v
SCAN_SHIFT_CHAINS ?= $(LAYOUT_DIR)/scan_chains.rpt
SCAN_SHIFT_SEED ?= 1

.PHONY: scan-shift scan-shift-fails

# Keep the simulator's cache in the check's own folder
scan-shift: SIM_DIR = $(SCAN_SHIFT_DIR)
scan-shift-fails: SIM_DIR = $(SCAN_SHIFT_FAILS_DIR)

# Trace every chain and shift patterns through all of them at once
scan-shift: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS)
	mkdir -p $(SCAN_SHIFT_DIR)
	SIM_CMD="$(call sim_command,$(SCAN_SHIFT_DIR)/files.f,path_stepper_scan_tb,$(SCAN_SHIFT_SEED),)" \
	  $(PYTHON) scripts/scan_shift.py run --netlist $(SCAN_SHIFT_NETLIST) --chains $(SCAN_SHIFT_CHAINS) \
	  --out $(SCAN_SHIFT_DIR) --files $(SCAN_SHIFT_DIR)/files.f

# The same check must reject a netlist with one flop's scan enable tied low,
# which only the simulation can see, and one with a flop's scan input on its
# own output, which the trace must see
scan-shift-fails: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS)
	mkdir -p $(SCAN_SHIFT_FAILS_DIR)
	rejected=0; \
	for fault in scan-enable-low scan-input-looped; do \
	  folder=$(SCAN_SHIFT_FAILS_DIR)/$$fault; \
	  mkdir -p $$folder; \
	  echo "=== $$fault"; \
	  $(PYTHON) scripts/scan_shift.py break --fault $$fault --chain 5 --netlist $(SCAN_SHIFT_NETLIST) \
	    --chains $(SCAN_SHIFT_CHAINS) --output $$folder/broken.v; \
	  status=0; \
	  SIM_CMD="$(call sim_command,$$folder/files.f,path_stepper_scan_tb,$(SCAN_SHIFT_SEED),)" \
	    $(PYTHON) scripts/scan_shift.py run --netlist $$folder/broken.v --chains $(SCAN_SHIFT_CHAINS) \
	    --out $$folder --files $$folder/files.f > $$folder/run.log 2>&1 || status=$$?; \
	  grep FAIL $$folder/run.log || true; \
	  if [ $$status -eq 1 ] && grep -qE '^ *FAIL  chain  5 ' $$folder/run.log; then \
	    echo "The scan shift check rejected the $$fault netlist on chain 5, as it must"; \
	    rejected=$$((rejected + 1)); \
	  else \
	    echo "The scan shift check did not reject the $$fault netlist on chain 5 (exit $$status), see $$folder/run.log"; \
	  fi; \
	  rm -f $$folder/broken.v; \
	done; \
	[ $$rejected -eq 2 ]
