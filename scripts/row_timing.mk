# Row timing: two abutted copies timed flat from the hand-off Liberty views, at SS and at FF

ROW_TIMING_DIR ?= $(BUILD_DIR)/row_timing
ROW_TIMING_BAD_LIB := tests/cases/row_timing_slow.lib

.PHONY: row-timing row-timing-fails

# One corner in a session of its own: view, corner, output folder
row_timing_corner = mkdir -p $(3) && ROW_LIB=$(1) ROW_CORNER=$(2) ROW_CHECKS="setup hold" ROW_SDC=$(FUNC_SDC) \
  ROW_DIR=$(3) ROW_RESULT=$(3)/$(2).txt $(call pnr_command,scripts/row_timing.tcl,$(3)/row_timing_$(2).log)

# Both corners, then the summary; the views are read, not made, so a missing view fails the check
row_timing = status=0; \
  $(call row_timing_corner,$(1)_SS.lib,SS,$(2)) || status=1; \
  $(call row_timing_corner,$(1)_FF.lib,FF,$(2)) || status=1; \
  $(PYTHON) scripts/row_timing.py --corner SS $(2)/SS.txt --corner FF $(2)/FF.txt || status=1; \
  exit $$status

row-timing:
	@rm -rf $(ROW_TIMING_DIR) && mkdir -p $(ROW_TIMING_DIR)
	@$(call row_timing,$(HANDOFF_DIR)/path_stepper,$(ROW_TIMING_DIR))

# The check must reject a view whose bus delays exceed the period, and a missing view
row-timing-fails:
	@rm -rf $(ROW_TIMING_DIR)/bad && mkdir -p $(ROW_TIMING_DIR)/bad/slow $(ROW_TIMING_DIR)/bad/missing
	@for corner in SS FF; do ln -sfn $(abspath $(ROW_TIMING_BAD_LIB)) $(ROW_TIMING_DIR)/bad/slow/path_stepper_$$corner.lib; done
	@if ( $(call row_timing,$(ROW_TIMING_DIR)/bad/slow/path_stepper,$(ROW_TIMING_DIR)/bad/slow) ) > $(ROW_TIMING_DIR)/bad/slow.log 2>&1; then \
	  cat $(ROW_TIMING_DIR)/bad/slow.log; echo "The row timing passed $(ROW_TIMING_BAD_LIB)"; exit 1; \
	elif ! grep -Eq '^FAIL  setup_SS +pair slack -' $(ROW_TIMING_DIR)/bad/slow/row_timing_SS.log; then \
	  cat $(ROW_TIMING_DIR)/bad/slow.log; echo "The row timing failed $(ROW_TIMING_BAD_LIB), but not on the pair's setup slack"; exit 1; \
	else \
	  grep -E '^FAIL' $(ROW_TIMING_DIR)/bad/slow/row_timing_SS.log $(ROW_TIMING_DIR)/bad/slow.log; \
	  echo "The row timing rejected $(ROW_TIMING_BAD_LIB) for its negative setup slack, as it must"; \
	fi
	@if ( $(call row_timing,$(ROW_TIMING_DIR)/bad/missing/path_stepper,$(ROW_TIMING_DIR)/bad/missing) ) > $(ROW_TIMING_DIR)/bad/missing.log 2>&1; then \
	  cat $(ROW_TIMING_DIR)/bad/missing.log; echo "The row timing passed without views"; exit 1; \
	elif ! grep -Eq '^FAIL  view +no view at' $(ROW_TIMING_DIR)/bad/missing/row_timing_SS.log; then \
	  cat $(ROW_TIMING_DIR)/bad/missing.log; echo "The row timing failed without views, but not on the missing view"; exit 1; \
	else \
	  echo "The row timing rejected a missing view, as it must"; \
	fi
