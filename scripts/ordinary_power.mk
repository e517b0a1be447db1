# Power on ordinary traffic

# Sign-off measures power in the power-virus window of the bench's workload run. The same measurement on the random
# run, with gaps on the input and stalls on the output, gives the power of ordinary traffic beside it. It judges
# nothing, and reads the level's own configuration with only the workload changed.
ORDINARY_POWER_DIR ?= $(BUILD_DIR)/ordinary_power
ORDINARY_POWER_RUN ?= test=random,seed=1
ORDINARY_POWER_COMMON := signoff/path_stepper.common.toml

.PHONY: ordinary-power
ordinary-power:
	rm -rf $(ORDINARY_POWER_DIR)
	mkdir -p $(ORDINARY_POWER_DIR)
	@echo "Writing a configuration with the workload $(ORDINARY_POWER_RUN)"
	sed -e 's|^workload = .*|workload = "$(ORDINARY_POWER_RUN)"|' -e '/^from_ns = /d' -e '/^to_ns = /d' \
	  $(ORDINARY_POWER_COMMON) > $(ORDINARY_POWER_DIR)/common.toml
	grep -qx 'workload = "$(ORDINARY_POWER_RUN)"' $(ORDINARY_POWER_DIR)/common.toml
	sed -e 's|$(ORDINARY_POWER_COMMON)|$(ORDINARY_POWER_DIR)/common.toml|' $(SIGNOFF_CONFIG) > $(ORDINARY_POWER_DIR)/$(LEVEL).toml
	grep -q '$(ORDINARY_POWER_DIR)/common.toml' $(ORDINARY_POWER_DIR)/$(LEVEL).toml
	signoff run $(ORDINARY_POWER_DIR)/$(LEVEL).toml --only power --out $(ORDINARY_POWER_DIR)/signoff -j $(SIGNOFF_JOBS)
	$(PYTHON) -c "import json, sys; r = json.load(open('$(ORDINARY_POWER_DIR)/signoff/report.json')); \
	  f = r.get('figures', {}); keys = ['power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', \
	  'macro_power_mw', 'leakage_power_mw', 'workload_ns']; missing = [k for k in keys if k not in f]; \
	  [print(f'{k:24s} {f[k]}') for k in keys if k in f]; \
	  sys.exit(f'FAIL  no figure {missing} in the report' if missing else 0)"
