# Fabric clock figures at placement and global route, for judging pin and floorplan choices before routing
# It judges nothing. Each stage and corner runs in a session of its own; the figures land in one summary file.

FABRIC_LAYOUT ?= $(LAYOUT_DIR)
FABRIC_REPORT_DIR ?= $(BUILD_DIR)/fabric_report
FABRIC_STAGES ?= 9_place 11_global_route
FABRIC_THREADS ?= 2
# The window for overflow near the north center: 60 um either side of the die's middle, 30 um deep
FABRIC_WINDOW_HALF ?= 60
FABRIC_WINDOW_DEPTH ?= 30

.PHONY: fabric-report
fabric-report: PNR_THREADS = $(FABRIC_THREADS)

fabric-report:
	@rm -rf $(FABRIC_REPORT_DIR) && mkdir -p $(FABRIC_REPORT_DIR)
	@pids=""; for stage in $(FABRIC_STAGES); do for corner in SS FF; do \
	  FABRIC_DB=$(FABRIC_LAYOUT)/$$stage.odb FABRIC_CORNER=$$corner FABRIC_SDC=$(FUNC_SDC) FABRIC_DIR=$(FABRIC_REPORT_DIR)/work_$${stage}_$$corner \
	    $(call pnr_command,scripts/fabric_report.tcl,$(FABRIC_REPORT_DIR)/$${stage}_$$corner.log) \
	    > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for stage in $(FABRIC_STAGES); do for corner in SS FF; do \
	  log=$(FABRIC_REPORT_DIR)/$${stage}_$$corner.log; \
	  grep -q '^Fabric figures done' $$log || { echo "$$log did not finish"; status=1; }; \
	  grep '^FIGURE' $$log | sed "s/^FIGURE /$$stage $$corner /"; \
	done; done > $(FABRIC_REPORT_DIR)/figures.txt; \
	read width height < <(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $(FABRIC_LAYOUT)/2_pins.def); \
	if [ -e $(FABRIC_LAYOUT)/11_congestion.rpt ]; then \
	  $(PYTHON) scripts/congestion_window.py --report $(FABRIC_LAYOUT)/11_congestion.rpt \
	    --window $$(awk -v w=$$width -v h=$$height -v half=$(FABRIC_WINDOW_HALF) -v depth=$(FABRIC_WINDOW_DEPTH) \
	      'BEGIN { print w / 2 - half, h - depth, w / 2 + half, h }') | sed 's/^FIGURE /11_global_route - /' >> $(FABRIC_REPORT_DIR)/figures.txt || status=1; \
	else \
	  echo "11_global_route - no congestion report in $(FABRIC_LAYOUT)" >> $(FABRIC_REPORT_DIR)/figures.txt; \
	fi; \
	cat $(FABRIC_REPORT_DIR)/figures.txt; exit $$status
