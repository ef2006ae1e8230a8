# =============================================================================
# reports.mk : clock tree figures of the final layout
# =============================================================================

CLOCK_LAYOUT_DIR ?= $(LAYOUT_DIR)
CLOCK_REPORT_DIR ?= $(CLOCK_LAYOUT_DIR)/clock_report
CLOCK_CORNERS    := slow fast

.PHONY: clock-report

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------

# Each corner is timed in a session of its own, with only its own views.
$(CLOCK_REPORT_DIR)/clock_%.txt: $(CLOCK_LAYOUT_DIR)/09_final.odb $(CLOCK_LAYOUT_DIR)/final_%.spef \
                                 flow/clock_report.tcl $(LAYOUT_SDC)
	mkdir -p $(CLOCK_REPORT_DIR)
	LAYOUT_DIR=$(CLOCK_LAYOUT_DIR) CLOCK_CORNER=$* CLOCK_REPORT=$@ $(PNR_RUN) flow/clock_report.tcl \
	  > $(CLOCK_REPORT_DIR)/clock_$*.log 2>&1 || { tail -40 $(CLOCK_REPORT_DIR)/clock_$*.log; exit 1; }

clock-report: $(CLOCK_CORNERS:%=$(CLOCK_REPORT_DIR)/clock_%.txt)
	awk 'FNR > 1 || NR == 1' $^ > $(CLOCK_REPORT_DIR)/clock_report.txt
	cat $(CLOCK_REPORT_DIR)/clock_report.txt
