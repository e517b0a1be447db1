# Clock skew and threshold share checks

CLOCK_CHECKS_DIR ?= $(BUILD_DIR)/clock_checks
CORE_SKEW_DB ?= $(LAYOUT_DIR)/13_finish.odb
CORE_SKEW_SPEF_SS ?= $(HANDOFF_DIR)/path_stepper_SS.spef
CORE_SKEW_SPEF_FF ?= $(HANDOFF_DIR)/path_stepper_FF.spef
CORE_SKEW_SDC ?= constraints/path_stepper_func.sdc
CORE_SKEW_LIMIT ?= 60
CORE_SKEW_RAMS ?= $(shell expr 3 \* $(LANES) + 4)
CORE_SKEW_BAD_DB ?= $(LAYOUT_DIR)/9_place.odb
SLVT_LAYOUT ?= $(LAYOUT_DIR)/13_finish.odb
SLVT_LIMIT ?= 28
SLVT_BAD_DEF ?= tests/cases/slvt_heavy.def

.PHONY: core-skew core-skew-stage core-skew-fails core-skew-spef slvt-share slvt-share-fails

# Run the skew check on one corner: database, SPEF, corner, output folder
core_skew = CORE_SKEW_DB=$(1) CORE_SKEW_SPEF=$(2) CORE_SKEW_CORNER=$(3) CORE_SKEW_DIR=$(4) \
  CORE_SKEW_SDC=$(CORE_SKEW_SDC) CORE_SKEW_LIMIT=$(CORE_SKEW_LIMIT) CORE_SKEW_RAMS=$(CORE_SKEW_RAMS) \
  $(call pnr_command,scripts/core_skew.tcl,$(4)/core_skew_$(3).log)

# Each corner runs in a session of its own, since arrivals mix once several corners are loaded.
core-skew:
	@mkdir -p $(CLOCK_CHECKS_DIR)
	failed=""; \
	$(call core_skew,$(CORE_SKEW_DB),$(CORE_SKEW_SPEF_SS),SS,$(CLOCK_CHECKS_DIR)) || failed="$$failed SS"; \
	$(call core_skew,$(CORE_SKEW_DB),$(CORE_SKEW_SPEF_FF),FF,$(CLOCK_CHECKS_DIR)) || failed="$$failed FF"; \
	if [ -n "$$failed" ]; then echo "Core skew FAILED at$$failed"; exit 1; fi; \
	echo "Core skew passed at SS and FF"

# The same check on a stage before detailed routing, with wires estimated from placement
CORE_SKEW_STAGE ?= 10_cts
core-skew-stage:
	@mkdir -p $(CLOCK_CHECKS_DIR)/$(CORE_SKEW_STAGE)
	failed=""; \
	for corner in SS FF; do \
	  CORE_SKEW_ESTIMATE=placement $(call core_skew,$(LAYOUT_DIR)/$(CORE_SKEW_STAGE).odb,,$$corner,$(CLOCK_CHECKS_DIR)/$(CORE_SKEW_STAGE)) \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "Core skew at $(CORE_SKEW_STAGE) FAILED at$$failed"; exit 1; fi; \
	echo "Core skew at $(CORE_SKEW_STAGE) passed at SS and FF"

# Parasitics of the layout with the platform's rules, for runs without hand-off SPEF
core-skew-spef:
	@mkdir -p $(CLOCK_CHECKS_DIR)
	CORE_SKEW_DB=$(CORE_SKEW_DB) CORE_SKEW_EXTRACT=$(CLOCK_CHECKS_DIR)/path_stepper_rc.spef CORE_SKEW_DIR=$(CLOCK_CHECKS_DIR) \
	  $(call pnr_command,scripts/core_skew.tcl,$(CLOCK_CHECKS_DIR)/core_skew_spef.log)

# The placed layout has one unbuffered clock net, which the check must reject for its skew
core-skew-fails:
	@mkdir -p $(CLOCK_CHECKS_DIR)/bad
	if $(call core_skew,$(CORE_SKEW_BAD_DB),$(CORE_SKEW_SPEF_SS),SS,$(CLOCK_CHECKS_DIR)/bad); then \
	  echo "The skew check passed $(CORE_SKEW_BAD_DB)"; exit 1; \
	elif ! grep -q '^FAIL  skew ' $(CLOCK_CHECKS_DIR)/bad/core_skew_SS.log; then \
	  echo "The skew check stopped on $(CORE_SKEW_BAD_DB) before it judged the skew"; exit 1; \
	else \
	  echo "The skew check rejected $(CORE_SKEW_BAD_DB) for its skew, as it must"; \
	fi

slvt-share:
	@mkdir -p $(CLOCK_CHECKS_DIR)
	SLVT_LAYOUT=$(SLVT_LAYOUT) SLVT_LIMIT=$(SLVT_LIMIT) \
	  $(call pnr_command,scripts/slvt_share.tcl,$(CLOCK_CHECKS_DIR)/slvt_share.log)

# The test layout holds 40% SLVT among its logic cells
slvt-share-fails:
	@mkdir -p $(CLOCK_CHECKS_DIR)/bad
	if SLVT_LAYOUT=$(SLVT_BAD_DEF) SLVT_LIMIT=$(SLVT_LIMIT) \
	    $(call pnr_command,scripts/slvt_share.tcl,$(CLOCK_CHECKS_DIR)/bad/slvt_share.log); then \
	  echo "The SLVT share check passed $(SLVT_BAD_DEF)"; exit 1; \
	elif ! grep -q '^FAIL  slvt_share ' $(CLOCK_CHECKS_DIR)/bad/slvt_share.log; then \
	  echo "The SLVT share check stopped on $(SLVT_BAD_DEF) before it judged the share"; exit 1; \
	else \
	  echo "The SLVT share check rejected $(SLVT_BAD_DEF), as it must"; \
	fi

# Registers behind the RTL's clock gates, and every ungated register group with its reason, in the synthesized netlist
CLOCK_GATING_REASONS ?= scripts/clock_gating_reasons.txt
CLOCK_GATING_BAD ?= tests/cases/ungated_enable.v
.PHONY: clock-gating clock-gating-fails
clock-gating: $(SYNTH_NETLIST)
	$(PYTHON) scripts/clock_gating.py --reasons $(CLOCK_GATING_REASONS) $(SYNTH_NETLIST)

# The test netlist holds an 8-bit skid beat on hold multiplexers that no reason covers, and nothing else wrong
clock-gating-fails:
	@mkdir -p $(CLOCK_CHECKS_DIR)/bad
	if $(PYTHON) scripts/clock_gating.py --reasons $(CLOCK_GATING_REASONS) $(CLOCK_GATING_BAD) \
	    | tee $(CLOCK_CHECKS_DIR)/bad/clock_gating.log; then \
	  echo "The clock gating check passed $(CLOCK_GATING_BAD)"; exit 1; \
	elif ! grep -q '^FAIL  ungated u_output.skid_beat: ' $(CLOCK_CHECKS_DIR)/bad/clock_gating.log \
	    || [ "$$(grep -c '^FAIL  ' $(CLOCK_CHECKS_DIR)/bad/clock_gating.log)" != 2 ]; then \
	  echo "The clock gating check did not reject $(CLOCK_GATING_BAD) for its ungated skid beat alone"; exit 1; \
	else \
	  echo "The clock gating check rejected $(CLOCK_GATING_BAD) for its ungated skid beat, as it must"; \
	fi
