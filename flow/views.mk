# Hand-off views

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
FUNC_SDC ?= constraints/path_stepper_func.sdc
SHIFT_SDC ?= constraints/path_stepper_shift.sdc
VIEW_SLOW := SS
VIEW_FAST := FF
VIEW_CORNERS := $(VIEW_SLOW) $(VIEW_FAST)
VIEW_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEW_SUMS := $(HANDOFF_DIR)/sums
VIEW_LOGS := $(HANDOFF_DIR)/logs
VIEW_EXAMPLE_OUTPUTS := normals_ready prices_valid bus_out_data[0] reg_ack scan_out[0]
VIEW_BROKEN_PIN := reg_ack
view_common := flow/settings.tcl tools/tools.mk
# The SDCs source this helper for their port budgets.
SDC_HELPER := /opt/signoff/sdc.tcl

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/path_stepper,.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib))

.PHONY: views views-check views-check-fails

views: $(HANDOFF_VIEWS)
	@ls -lL $(HANDOFF_VIEWS)

# The views read the layout's files without making them, so that a finished layout folder is never rebuilt
# under them. Run the layout first.

# Copy a file when its content differs
copy_view = mkdir -p $(dir $(2)) && { cmp -s $(1) $(2) || { echo "Copying $(1) to $(2)"; cp $(1) $(2).new && mv $(2).new $(2); }; }

# Run a view script, timed, and take back its outputs if it fails
run_view = mkdir -p $(VIEW_LOGS) && start=$$(date +%s) \
  && { LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(3) $(call pnr_command,$(1),$(VIEW_LOGS)/$(notdir $(basename $(1)))$(4).log) \
       || { rm -f $(2); echo "$(1) FAILED, see $(VIEW_LOGS)"; exit 1; }; } \
  && for file in $(2); do test -s $$file || { echo "$(1) wrote no $$file"; exit 1; }; done \
  && echo "Wrote $(2) in $$(( $$(date +%s) - start )) s"

# Copy the merged layout, the netlist and the constraints
$(HANDOFF_DIR)/path_stepper.gds: FORCE
	@$(call copy_view,$(LAYOUT_DIR)/path_stepper.gds,$@)

$(HANDOFF_DIR)/path_stepper.v: FORCE
	@$(call copy_view,$(LAYOUT_DIR)/13_finish.v,$@)

$(HANDOFF_DIR)/path_stepper_func.sdc: FORCE
	@$(call copy_view,$(FUNC_SDC),$@)

$(HANDOFF_DIR)/path_stepper_shift.sdc: FORCE
	@$(call copy_view,$(SHIFT_SDC),$@)

# Write the abstract
$(VIEW_SUMS)/abstract.sum: FORCE
	@$(call layout_stamp,$@,flow/abstract.tcl $(view_common) $(LAYOUT_DIR)/13_finish.odb)

$(HANDOFF_DIR)/path_stepper.lef: $(VIEW_SUMS)/abstract.sum
	@echo "=== view abstract"
	@$(call run_view,flow/abstract.tcl,$@)

# Extract once for both corners
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/path_stepper_$(corner).spef)

$(VIEW_SUMS)/extract.sum: FORCE
	@$(call layout_stamp,$@,flow/extract.tcl $(view_common) $(VIEW_RULES) $(LAYOUT_DIR)/13_finish.odb)

$(VIEW_SPEFS) &: $(VIEW_SUMS)/extract.sum
	@echo "=== view parasitics"
	@$(call run_view,flow/extract.tcl,$(VIEW_SPEFS))

# Write a timing model in a session of its own for each corner
# The model's sum holds its corner's SPEF, so it is taken only after that SPEF is up to date.
define timing_model_view
$(VIEW_SUMS)/model_$(1).sum: FORCE | $(HANDOFF_DIR)/path_stepper_$(1).spef
	@$$(call layout_stamp,$$@,flow/timing_model.tcl $$(view_common) $$(FUNC_SDC) $$(SDC_HELPER) $$(LAYOUT_DIR)/13_finish.odb $(HANDOFF_DIR)/path_stepper_$(1).spef)

$(HANDOFF_DIR)/path_stepper_$(1).lib: $(VIEW_SUMS)/model_$(1).sum
	@echo "=== view timing model $(1)"
	@$$(call run_view,flow/timing_model.tcl,$$@,VIEW_CORNER=$(1) VIEW_SDC=$$(FUNC_SDC),_$(1))
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model_view,$(corner))))

# Lists for the check, one "name direction" a line
netlist_ports_awk = /^[ \t]*(input|output|inout)[ \t]/ { sub(/;.*/, ""); \
  if ($$2 ~ /^\[/) { split(substr($$2, 2, length($$2) - 2), range, ":"); \
    low = range[1] + 0; high = range[2] + 0; if (low > high) { low = high; high = range[1] + 0 } \
    for (bit = low; bit <= high; bit++) print $$3 "[" bit "]", $$1 } \
  else print $$2, $$1 } \
  /^[ \t]*(wire|endmodule)/ { exit }

liberty_pins_awk = /^[ \t]*pin[ \t]*\(/ { name = $$0; sub(/^[^(]*\([ \t"]*/, "", name); sub(/[ \t"]*\).*/, "", name); next } \
  /^[ \t]*bus[ \t]*\(/ { name = ""; next } \
  /^[ \t]*direction[ \t]*:/ && name != "" { direction = $$0; sub(/^[^:]*:[ \t]*/, "", direction); sub(/[ \t]*;.*/, "", direction); \
    print name, direction; name = "" }

lef_pins_awk = /^MACRO / { macro = 1 } \
  macro && /^  PIN / { name = $$2; direction = ""; use = "SIGNAL" } \
  macro && /^    DIRECTION / { direction = tolower($$2) } \
  macro && /^    USE / { use = $$2 } \
  macro && /^  END / && $$2 == name { print name, direction, use; name = "" }

# Clock-to-output arcs: "pin/clock/side delay", the delay at the smallest slew and load. The model marks its early arcs with an sdf_cond.
liberty_arcs_awk = /^[ \t]*pin[ \t]*\(/ { name = $$0; sub(/^[^(]*\([ \t"]*/, "", name); sub(/[ \t"]*\).*/, "", name) } \
  /^[ \t]*bus[ \t]*\(/ { name = "" } \
  /^[ \t]*timing[ \t]*\(/ { clock = ""; type = ""; side = "late"; table = 0 } \
  /related_pin[ \t]*:/ { clock = $$0; sub(/^[^"]*"/, "", clock); sub(/".*/, "", clock) } \
  /timing_type[ \t]*:/ { type = $$0; sub(/^[^:]*:[ \t]*/, "", type); sub(/[ \t]*;.*/, "", type) } \
  /sdf_cond[ \t]*:/ { side = "early" } \
  /^[ \t]*cell_rise[ \t]*\(/ && type ~ /_edge$$/ { table = 1; next } \
  table && /values/ { value = $$0; sub(/^[^"]*"/, "", value); sub(/[,"].*/, "", value); print name "/" clock "/" side, value; table = 0 }

# Names in the first list that the second lacks, five at most
list_missing = LC_ALL=C comm -23 $(1) $(2) | awk 'NR <= 5 { printf "%s%s", (NR > 1 ? " " : ""), $$1 } END { if (NR > 5) printf " and %d more", NR - 5 }'

# Check the views in a folder
views_check = export LC_ALL=C; set -f; dir=$(1); work=$$(mktemp -d); trap 'rm -rf "$$work"' EXIT; passed=0; failed=0; \
  result() { printf '%-4s  %-24s %s\n' "$$1" "$$2" "$$3"; \
    if [ "$$1" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
  echo "Checking the hand-off views in $$dir against $(LAYOUT_DIR)"; \
  for view in $(notdir $(HANDOFF_VIEWS)); do \
    if [ -s $$dir/$$view ]; then result PASS $$view "$$(du -Lh $$dir/$$view | cut -f1)"; \
    else result FAIL $$view "missing or empty"; fi; \
  done; \
  for pair in $(LAYOUT_DIR)/path_stepper.gds:path_stepper.gds $(LAYOUT_DIR)/13_finish.v:path_stepper.v \
      $(FUNC_SDC):path_stepper_func.sdc $(SHIFT_SDC):path_stepper_shift.sdc; do \
    if cmp -s $${pair%%:*} $$dir/$${pair\#*:}; then result PASS copy "$${pair\#*:} matches $${pair%%:*}"; \
    else result FAIL copy "$${pair\#*:} differs from $${pair%%:*}, or either is missing"; fi; \
  done; \
  { awk '$(netlist_ports_awk)' $$dir/path_stepper.v || true; } | sort > $$work/ports; \
  ports=$$(wc -l < $$work/ports); \
  if [ $$ports -gt 0 ]; then result PASS netlist_ports "$$ports ports in path_stepper.v"; \
  else result FAIL netlist_ports "no port read from path_stepper.v"; fi; \
  { awk '$(lef_pins_awk)' $$dir/path_stepper.lef || true; } | sort > $$work/lef; \
  grep -Ev ' (POWER|GROUND)$$' $$work/lef | cut -d' ' -f1,2 > $$work/lef_signal || true; \
  missing=$$($(call list_missing,$$work/ports,$$work/lef_signal)); extra=$$($(call list_missing,$$work/lef_signal,$$work/ports)); \
  if [ $$ports -gt 0 ] && [ -z "$$missing$$extra" ]; then result PASS lef_pins "$$(wc -l < $$work/lef_signal) signal pins, one for each port"; \
  else result FAIL lef_pins "ports without a pin of their direction: $${missing:-none}; pins that are no port: $${extra:-none}"; fi; \
  supplies=$$(grep -Ec '^(VDD inout POWER|VSS inout GROUND)$$' $$work/lef || true); \
  if [ "$$supplies" = 2 ]; then result PASS lef_supplies "VDD and VSS pins"; \
  else result FAIL lef_supplies "VDD or VSS pin missing"; fi; \
  for corner in $(VIEW_CORNERS); do \
    spef=$$dir/path_stepper_$$corner.spef; \
    nets=$$(grep -c '^\*D_NET' $$spef 2>/dev/null || true); \
    if awk 'NR > 5 { exit } $$0 == "*DESIGN \"path_stepper\"" { found = 1 } END { exit !found }' $$spef 2>/dev/null \
        && [ "$${nets:-0}" -gt 0 ]; then \
      result PASS spef_$$corner "$$nets nets of path_stepper"; \
    else result FAIL spef_$$corner "no path_stepper nets read"; fi; \
    lib=$$dir/path_stepper_$$corner.lib; \
    if grep -Eq "^library \(\"?path_stepper_$$corner\"?\)" $$lib 2>/dev/null \
        && grep -Eq '^[ \t]*cell[ \t]*\([ \t]*"?path_stepper"?[ \t]*\)' $$lib; then \
      result PASS lib_cell_$$corner "cell path_stepper in library path_stepper_$$corner"; \
    else result FAIL lib_cell_$$corner "no cell path_stepper in library path_stepper_$$corner"; fi; \
    { awk '$(liberty_pins_awk)' $$lib || true; } | sort > $$work/pins_$$corner; \
    missing=$$($(call list_missing,$$work/ports,$$work/pins_$$corner)); \
    extra=$$($(call list_missing,$$work/pins_$$corner,$$work/ports)); \
    if [ $$ports -gt 0 ] && [ -z "$$missing$$extra" ]; then \
      result PASS lib_pins_$$corner "$$(wc -l < $$work/pins_$$corner) pins, one for each port"; \
    else result FAIL lib_pins_$$corner "ports without a pin of their direction: $${missing:-none}; pins that are no port: $${extra:-none}"; fi; \
    { awk '$(liberty_arcs_awk)' $$lib || true; } | sort > $$work/arcs_$$corner; \
  done; \
  join $$work/arcs_$(VIEW_SLOW) $$work/arcs_$(VIEW_FAST) > $$work/arcs || true; \
  arcs=$$(wc -l < $$work/arcs); slow_arcs=$$(wc -l < $$work/arcs_$(VIEW_SLOW)); fast_arcs=$$(wc -l < $$work/arcs_$(VIEW_FAST)); \
  slower=$$(awk '$$3 >= $$2' $$work/arcs | wc -l); \
  echo "Clock-to-output at the smallest slew and load (ps), $(VIEW_SLOW) and $(VIEW_FAST):"; \
  for output in $(VIEW_EXAMPLE_OUTPUTS); do \
    awk -v output="$$output" 'index($$1, output "/") == 1 { printf "  %-36s %8s %8s\n", $$1, $$2, $$3 }' $$work/arcs; \
  done; \
  if [ $$arcs -gt 0 ] && [ $$slower -eq 0 ] && [ $$arcs -eq $$slow_arcs ] && [ $$arcs -eq $$fast_arcs ]; then \
    result PASS clock_to_output "$(VIEW_FAST) faster on all $$arcs arcs, $$(awk '{ sum += $$3 / $$2 } END { printf "%.2f", sum / NR }' $$work/arcs) of $(VIEW_SLOW) on average"; \
  else result FAIL clock_to_output "$$slower of $$arcs arcs in both no faster at $(VIEW_FAST); $$slow_arcs arcs at $(VIEW_SLOW) and $$fast_arcs at $(VIEW_FAST)"; fi; \
  echo "views-check: $$passed passed, $$failed failed"; \
  [ $$failed -eq 0 ]

views-check:
	@$(call views_check,$(HANDOFF_DIR))

# The same check must reject copies of the views whose fast Liberty is broken
drop_pin_awk = $$0 ~ /^[ \t]*pin[ \t]*\("?$(VIEW_BROKEN_PIN)"?[ \t]*\)/ { skip = 1; depth = 0 } \
  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
  { print }

# Link every view but the fast Liberty into a folder
link_views = rm -rf $(1) && mkdir -p $(1) \
  && for view in $(filter-out path_stepper_$(VIEW_FAST).lib,$(notdir $(HANDOFF_VIEWS))); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(1)/$$view; done

# Check a broken copy, which must fail on the expected line
check_broken = echo "Checking a copy of the views whose $(VIEW_FAST) Liberty $(2)"; \
  if ( $(call views_check,$(1)) ) > $(1)/check.log 2>&1; then \
    cat $(1)/check.log; echo "The views check passed a Liberty that $(2)"; exit 1; \
  fi; \
  cat $(1)/check.log; \
  if grep -Eq '^FAIL  $(3)' $(1)/check.log; then echo "The views check rejected the Liberty that $(2), as it must"; \
  else echo "The views check failed, but not on $(3)"; exit 1; fi

views-check-fails:
	@lib=path_stepper_$(VIEW_FAST).lib; \
	broken=$(HANDOFF_DIR)/work/broken_pin; $(call link_views,$$broken); \
	awk '$(drop_pin_awk)' $(HANDOFF_DIR)/$$lib > $$broken/$$lib; \
	if ! grep -q 'pin("$(VIEW_BROKEN_PIN)")' $(HANDOFF_DIR)/$$lib || grep -q 'pin("$(VIEW_BROKEN_PIN)")' $$broken/$$lib; then \
	  echo "Could not take pin $(VIEW_BROKEN_PIN) out of a copy of $(HANDOFF_DIR)/$$lib"; exit 1; \
	fi; \
	$(call check_broken,$$broken,lacks pin $(VIEW_BROKEN_PIN),lib_pins_$(VIEW_FAST) .*$(VIEW_BROKEN_PIN)); \
	broken=$(HANDOFF_DIR)/work/broken_corner; $(call link_views,$$broken); \
	sed 's/^library (path_stepper_$(VIEW_SLOW))/library (path_stepper_$(VIEW_FAST))/' $(HANDOFF_DIR)/path_stepper_$(VIEW_SLOW).lib > $$broken/$$lib; \
	$(call check_broken,$$broken,holds the $(VIEW_SLOW) delays,clock_to_output )
