# Layout stages

LAYOUT_DIR ?= build/layout
LAYOUT_STAGES := 1_floorplan 2_pins 3_macros 4_taps 5_pdn 6_scan_swap 7_global_place \
  8_scan_stitch 9_place 10_cts 11_global_route 12_route 12_eco 13_finish
OPENROAD ?= openroad
KLAYOUT ?= klayout

LAYOUT_NETLISTS := $(LAYOUT_DIR)/12_eco.v
PLACED_DEF := $(LAYOUT_DIR)/9_place.def
POWER_GRID_DEF := $(LAYOUT_DIR)/5_pdn.def

layout_script = flow/$(shell echo $(1) | sed 's/^[0-9]*_//').tcl
layout_common := flow/common.tcl flow/settings.tcl
# Scripts that a stage sources besides its own
layout_inputs_5_pdn := flow/grid.tcl
layout_inputs_12_eco := $(PNR_HOOKS)

# Sum a stage's inputs into a stamp that is rewritten only when the sum changes
layout_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new \
  && { cmp -s $(1).new $(1) || mv $(1).new $(1); } && rm -f $(1).new

# Each stage reads the one before it, or the netlist
define layout_stage
$(LAYOUT_DIR)/sums/$(1).sum: FORCE $(2)
	@$$(call layout_stamp,$$@,$(call layout_script,$(1)) $(layout_common) $(layout_inputs_$(1)) $(SDC_FILES) $(2))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/sums/$(1).sum $(2)
	@echo "=== layout stage $(1)"
	@mkdir -p $(LAYOUT_DIR)
	$$(call pnr_command,$(call layout_script,$(1)),$(LAYOUT_DIR)/$(1).log)
	@test -s $$@

layout-$(shell echo $(1) | sed 's/^[0-9]*_//'): $(LAYOUT_DIR)/$(1).odb
.PHONY: layout-$(shell echo $(1) | sed 's/^[0-9]*_//')
endef

$(eval $(call layout_stage,1_floorplan,$(NETLIST)))
$(foreach index,$(wordlist 2,$(words $(LAYOUT_STAGES)),$(shell seq $(words $(LAYOUT_STAGES)))), \
  $(eval $(call layout_stage,$(word $(index),$(LAYOUT_STAGES)),$(LAYOUT_DIR)/$(word $(shell expr $(index) - 1),$(LAYOUT_STAGES)).odb)))

.PHONY: layout layout-picture floorplan-check floorplan-check-fails layout-check-fails

layout: $(LAYOUT_DIR)/path_stepper.gds

# Merge the cells' layouts into the final DEF
$(LAYOUT_DIR)/path_stepper.gds: $(LAYOUT_DIR)/13_finish.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(LAYOUT_DIR)/13_finish.def -rd gds_file=$@

# Floorplan picture of the last stage that has a DEF: cells by unit, SRAMs, the bus band and its stage columns
PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_*.lef
layout-picture:
	def=$$(ls -1 $(LAYOUT_DIR)/*.def | awk -F/ '{print $$NF, $$0}' | sort -n | tail -n 1 | cut -d' ' -f2); \
	echo "Drawing $$def"; \
	$(PYTHON) scripts/layout_picture.py --def $$def $(foreach lef,$(PICTURE_LEFS),--lef '$(lef)') \
	  --out $(LAYOUT_DIR)/path_stepper.png --title "$${PICTURE_TITLE:-$$def}"

# Placed density by lane slice, and lane registers placed away from their own slice and its neighbours
.PHONY: slice-density
slice-density: $(PLACED_DEF)
	$(PYTHON) scripts/slice_density.py --def $(PLACED_DEF) --floorplan-log $(LAYOUT_DIR)/1_floorplan.log --lanes $(LANES) \
	  $(foreach lef,$(PICTURE_LEFS),--lef '$(lef)')

# Floorplan and scan targets on the placed design
floorplan-check: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The same check must reject a small floorplan that breaks the targets,
# and a floorplan whose only misplaced pins are fabric_clk and fabric_rst_n on the west edge
FLOORPLAN_BAD_DIR := $(BUILD_DIR)/floorplan_check_fails
floorplan-check-fails:
	mkdir -p $(FLOORPLAN_BAD_DIR)
	if CHECK_DEF=tests/cases/bad_floorplan.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl; then \
	  echo "The floorplan check passed a bad floorplan"; exit 1; \
	else \
	  echo "The floorplan check rejected the bad floorplan, as it must"; \
	fi
	if CHECK_DEF=tests/cases/fabric_pins_west.def $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_BAD_DIR)/fabric_pins_west.log 2>&1; then \
	  cat $(FLOORPLAN_BAD_DIR)/fabric_pins_west.log; echo "The floorplan check passed fabric pins on the west edge"; exit 1; \
	fi; \
	cat $(FLOORPLAN_BAD_DIR)/fabric_pins_west.log; \
	if grep -Eq '^FAIL  pin_sides +2 pins misplaced, first [{]fabric_clk on west[}] [{]fabric_rst_n on west[}]$$' $(FLOORPLAN_BAD_DIR)/fabric_pins_west.log; then \
	  echo "The floorplan check rejected fabric pins on the west edge, and only those pins, as it must"; \
	else \
	  echo "The floorplan check failed tests/cases/fabric_pins_west.def, but not on the two fabric pins alone"; exit 1; \
	fi

# The finishing stage's layout check must reject a layout whose nets are not routed
layout-check-fails: $(LAYOUT_DIR)/11_global_route.odb
	rm -rf $(BUILD_DIR)/layout_check_fails
	mkdir -p $(BUILD_DIR)/layout_check_fails
	cp $(LAYOUT_DIR)/11_global_route.odb $(BUILD_DIR)/layout_check_fails/12_eco.odb
	if LAYOUT_DIR=$(BUILD_DIR)/layout_check_fails $(call pnr_command,flow/finish.tcl,$(BUILD_DIR)/layout_check_fails/13_finish.log) \
	    > $(BUILD_DIR)/layout_check_fails/run.txt 2>&1; then \
	  echo "The layout check passed a layout without detailed routing"; exit 1; \
	elif grep -q 'the finished layout fails: .*unrouted nets' $(BUILD_DIR)/layout_check_fails/run.txt; then \
	  echo "The layout check rejected the unrouted layout, as it must"; \
	else \
	  echo "The layout check failed the unrouted layout for another reason, see $(BUILD_DIR)/layout_check_fails/run.txt"; exit 1; \
	fi
