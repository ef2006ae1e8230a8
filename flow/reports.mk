# =============================================================================
# reports.mk : clock tree and power figures of the final layout
# =============================================================================

# Runs that read the constraints time the core clock at the period of
# GRADE, and a grade other than the first writes folders of its own.
CLOCK_LAYOUT_DIR ?= $(LAYOUT_DIR)
CLOCK_REPORT_DIR ?= $(CLOCK_LAYOUT_DIR)/clock_report$(GRADE_SUFFIX)
CLOCK_CORNERS    := slow fast

.PHONY: clock-report

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------

# Each corner is timed in a session of its own, with only its own views.
$(CLOCK_REPORT_DIR)/clock_%.txt: $(CLOCK_LAYOUT_DIR)/09_final.odb $(CLOCK_LAYOUT_DIR)/final_%.spef \
                                 flow/clock_report.tcl $(LAYOUT_SDC)
	mkdir -p $(CLOCK_REPORT_DIR)
	LAYOUT_DIR=$(CLOCK_LAYOUT_DIR) CORE_PERIOD_NS=$(GRADE_PERIOD) CLOCK_CORNER=$* CLOCK_REPORT=$@ \
	  $(PNR_RUN) flow/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_$*.log 2>&1 \
	  || { tail -40 $(CLOCK_REPORT_DIR)/clock_$*.log; exit 1; }

clock-report: $(CLOCK_CORNERS:%=$(CLOCK_REPORT_DIR)/clock_%.txt)
	echo "clock report: grade $(GRADE), clk at $(GRADE_PERIOD) ns"
	awk 'FNR > 1 || NR == 1' $^ > $(CLOCK_REPORT_DIR)/clock_report.txt
	cat $(CLOCK_REPORT_DIR)/clock_report.txt

# -----------------------------------------------------------------------------
# Clock map and tree picture
# -----------------------------------------------------------------------------

# CLOCK_STAGE=05_detail gives the sink map of the placed design, and a stage
# with a tree gives the tree's cells, levels and leaf fanouts.
CLOCK_STAGE ?= 09_final
CLOCK_MAP    = $(CLOCK_LAYOUT_DIR)/clock_map_$(CLOCK_STAGE)

.PHONY: clock-map clock-picture clock-sram-study clock-history-study

clock-map: $(CLOCK_LAYOUT_DIR)/$(CLOCK_STAGE).odb flow/clock_map.tcl scripts/clock_map.py
	LAYOUT_DIR=$(CLOCK_LAYOUT_DIR) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_MAP=$(CLOCK_MAP) $(PNR_RUN) flow/clock_map.tcl \
	  > $(CLOCK_MAP).log 2>&1 || { tail -20 $(CLOCK_MAP).log; exit 1; }
	python3 scripts/clock_map.py $(CLOCK_MAP).tsv --report $(CLOCK_MAP).rpt

# Most cells by which the clock ways of two registers differ, over the pairs
# that a data path joins (the clock map bounds it over every pair)
.PHONY: clock-pairs
clock-pairs: $(CLOCK_LAYOUT_DIR)/09_final.odb $(CLOCK_LAYOUT_DIR)/final.v scripts/clock_pairs.py
	$(MAKE) clock-map CLOCK_STAGE=09_final > /dev/null
	python3 scripts/clock_pairs.py $(CLOCK_LAYOUT_DIR)/final.v $(CLOCK_LAYOUT_DIR)/clock_map_09_final.tsv \
	  --report $(CLOCK_LAYOUT_DIR)/clock_pairs.txt

# Buffers between the core reset mux and each reset pin of the final netlist
.PHONY: reset-depth
reset-depth: $(CLOCK_LAYOUT_DIR)/final.v scripts/reset_depth.py
	python3 scripts/reset_depth.py $< --report $(CLOCK_LAYOUT_DIR)/reset_depth.txt

# The committed picture of the core tree of the final layout, cells coloured
# by their level
clock-picture: $(CLOCK_LAYOUT_DIR)/09_final.odb $(CLOCK_LAYOUT_DIR)/final.def
	$(MAKE) clock-map CLOCK_STAGE=09_final
	python3 scripts/clock_map.py $(CLOCK_LAYOUT_DIR)/clock_map_09_final.tsv \
	  --picture $(CLOCK_LAYOUT_DIR)/final.def doc/clock_tree.png > /dev/null

# -----------------------------------------------------------------------------
# SRAM arrival study
# -----------------------------------------------------------------------------

# The tree stage built from the placed design with each arrival of the SRAM
# clock pins, each into a folder of its own; the flow builds the arrival
# that flow/settings.tcl names.
CLOCK_STUDY_DIR     := $(LAYOUT_DIR)/sram_study
CLOCK_STUDY_OFFSETS := library -0.3 0.0

$(CLOCK_STUDY_DIR)/%/06_cts.sram.rpt: $(LAYOUT_DIR)/05_detail.odb flow/clock.tcl flow/corners.tcl
	mkdir -p $(CLOCK_STUDY_DIR)/$*
	CLOCK_SRAM_OFFSET=$* CLOCK_OUT_DIR=$(CLOCK_STUDY_DIR)/$* $(PNR_RUN) flow/clock.tcl \
	  > $(CLOCK_STUDY_DIR)/$*/06_cts.log 2>&1 || { tail -40 $(CLOCK_STUDY_DIR)/$*/06_cts.log; exit 1; }

# The history banks' own lead (clock_history_offset) is studied the same
# way, with the other macros at the product's offset.
CLOCK_HISTORY_DIR     := $(LAYOUT_DIR)/history_study
CLOCK_HISTORY_OFFSETS ?= -0.65 -0.85 -1.05

$(CLOCK_HISTORY_DIR)/%/06_cts.sram.rpt: $(LAYOUT_DIR)/05_detail.odb flow/clock.tcl flow/corners.tcl
	mkdir -p $(CLOCK_HISTORY_DIR)/$*
	CLOCK_HISTORY_OFFSET="$*" CLOCK_OUT_DIR=$(CLOCK_HISTORY_DIR)/$* $(PNR_RUN) flow/clock.tcl \
	  > $(CLOCK_HISTORY_DIR)/$*/06_cts.log 2>&1 || { tail -40 $(CLOCK_HISTORY_DIR)/$*/06_cts.log; exit 1; }

clock-history-study: $(CLOCK_HISTORY_OFFSETS:%=$(CLOCK_HISTORY_DIR)/%/06_cts.sram.rpt)
	paste $^ | awk '{ printf "%-34s", $$1; for (i = 2; i <= NF; i++) if ($$i !~ /^[a-z]/) printf " %8s", $$i; printf "\n" }' \
	  | tee $(CLOCK_HISTORY_DIR)/study.txt

clock-sram-study: $(CLOCK_STUDY_OFFSETS:%=$(CLOCK_STUDY_DIR)/%/06_cts.sram.rpt)
	paste $^ | awk '{ printf "%-28s", $$1; for (i = 2; i <= NF; i += 2) printf " %10s", $$i; printf "\n" }' \
	  | tee $(CLOCK_STUDY_DIR)/study.txt

# The clock tree's power by branch, from the power table's instance power
# of each load (make power-table on the final layout first)
CLOCK_POWER_DIR ?= $(POWER_TABLE_DIR)/report

.PHONY: clock-power
clock-power: $(CLOCK_LAYOUT_DIR)/09_final.odb
	$(MAKE) clock-map CLOCK_STAGE=09_final > /dev/null
	python3 scripts/clock_map.py $(CLOCK_LAYOUT_DIR)/clock_map_09_final.tsv \
	  $(foreach load,workload white idle,--power $(load)=$(CLOCK_POWER_DIR)/$(load).power) | tail -5

# Cells that the layout added, by class; ADDED_CELLS_AGAINST names other
# final netlists for columns beside it, such as an earlier release's.
.PHONY: added-cells
added-cells: $(CLOCK_LAYOUT_DIR)/final.v
	python3 scripts/added_cells.py $< $(ADDED_CELLS_AGAINST)

# -----------------------------------------------------------------------------
# Clock-gate enable checks
# -----------------------------------------------------------------------------

# The setup and hold slack of every clock gate's enable on the final layout,
# one run for each corner and mode.
GATING_DIR   ?= $(CLOCK_LAYOUT_DIR)/gating$(GRADE_SUFFIX)
GATING_RUNS  := func_slow func_fast shift_slow shift_fast bist_slow bist_fast
GATING_SDC_func  := constraints/$(TOP).sdc
GATING_SDC_shift := constraints/shift.sdc
GATING_SDC_bist  := constraints/$(TOP).sdc constraints/bist.sdc

.PHONY: gating-report
gating-report: $(GATING_RUNS:%=$(GATING_DIR)/%.txt)
	@echo "gating report: grade $(GRADE), clk at $(GRADE_PERIOD) ns"
	@for run in $(GATING_RUNS); do printf '%-11s ' $$run; tail -1 $(GATING_DIR)/$$run.txt; done

$(GATING_DIR)/%.txt: $(CLOCK_LAYOUT_DIR)/09_final.odb flow/gating_report.tcl $(LAYOUT_SDC)
	mkdir -p $(GATING_DIR)
	LAYOUT_DIR=$(CLOCK_LAYOUT_DIR) CORE_PERIOD_NS=$(GRADE_PERIOD) GATING_CORNER=$(lastword $(subst _, ,$*)) \
	  GATING_SDC="$(GATING_SDC_$(firstword $(subst _, ,$*)))" GATING_REPORT=$@.part \
	  $(PNR_RUN) flow/gating_report.tcl > $(GATING_DIR)/$*.log 2>&1 \
	  || { tail -5 $(GATING_DIR)/$*.log; exit 1; }
	mv $@.part $@

# The report must fail on a gate whose enable misses its check: the
# functional constraints with the core clock cut to 2 ns. The period is set
# through the constraints' own variable, so the test first makes sure that
# the core clock still takes it.
.PHONY: gating-report-test
gating-report-test: $(CLOCK_LAYOUT_DIR)/09_final.odb flow/gating_report.tcl
	mkdir -p $(GATING_DIR)/test
	grep -qE '^set core_period \$$::env\(CORE_PERIOD_NS\)' constraints/$(TOP).sdc
	grep -qE '^create_clock -name clk +-period \$$core_period ' constraints/$(TOP).sdc
	if LAYOUT_DIR=$(CLOCK_LAYOUT_DIR) CORE_PERIOD_NS=2.0 GATING_CORNER=slow GATING_SDC=constraints/$(TOP).sdc \
	     GATING_REPORT=$(GATING_DIR)/test/short.txt $(PNR_RUN) flow/gating_report.tcl > $(GATING_DIR)/test/short.log 2>&1; then \
	  echo "gating report passed a 2 ns core clock"; exit 1; fi
	grep -q "fails" $(GATING_DIR)/test/short.txt
	tail -1 $(GATING_DIR)/test/short.txt
	echo "gating report test: fails as it should"

# -----------------------------------------------------------------------------
# Power by cause
# -----------------------------------------------------------------------------

# The final layout's power broken down by cause (scripts/power_breakdown.py),
# from the slow-corner power table of each load (make power-table on the
# final layout first) and, with BREAKDOWN_SIGNOFF naming a whole sign-off
# run's folder, from the sign-off power check at its own corner.
BREAKDOWN_DIR      ?= $(BUILD)/power_breakdown$(GRADE_SUFFIX)
BREAKDOWN_SIGNOFF  ?=
BREAKDOWN_LOADS    := workload white
BREAKDOWN_SLOW_LIBS = $(MACRO_LIBS_SLOW) $(CELL_LIB_SLOW)

# The cell library that the sign-off power check read
BREAKDOWN_SIGNOFF_CELLS = $(if $(BREAKDOWN_SIGNOFF),$(shell sed -n 's/.*set ::so::libs \[list "\([^"]*\)".*/\1/p' $(BREAKDOWN_SIGNOFF)/power/power.tcl))

.PHONY: power-breakdown
power-breakdown: $(CLOCK_LAYOUT_DIR)/09_final.odb $(CLOCK_LAYOUT_DIR)/final.v
	$(MAKE) clock-map CLOCK_STAGE=09_final > /dev/null
	mkdir -p $(BREAKDOWN_DIR)
	python3 scripts/power_breakdown.py --netlist $(CLOCK_LAYOUT_DIR)/final.v \
	  --clock-map $(CLOCK_LAYOUT_DIR)/clock_map_09_final.tsv $(BREAKDOWN_SLOW_LIBS:%=--lib %) \
	  --title "Slow corner, power table of the final layout" \
	  $(foreach load,$(BREAKDOWN_LOADS),--run $(load) $(CLOCK_POWER_DIR)/$(load).power $(CLOCK_POWER_DIR)/$(load).pins.saif) \
	  > $(BREAKDOWN_DIR)/slow.txt
	tail -1 $(BREAKDOWN_DIR)/slow.txt
	if [ -n "$(BREAKDOWN_SIGNOFF)" ]; then \
	  python3 scripts/power_breakdown.py --netlist $(CLOCK_LAYOUT_DIR)/final.v \
	    --clock-map $(CLOCK_LAYOUT_DIR)/clock_map_09_final.tsv \
	    $(foreach lib,$(wildcard $(BREAKDOWN_SIGNOFF)/power/macro*.lib),--lib $(lib)) --lib $(BREAKDOWN_SIGNOFF_CELLS) \
	    --title "Sign-off power check, its corner and workload" \
	    --run signoff $(BREAKDOWN_SIGNOFF)/power/instances.tsv $(BREAKDOWN_SIGNOFF)/activity/activity.tcl \
	    > $(BREAKDOWN_DIR)/signoff.txt && tail -1 $(BREAKDOWN_DIR)/signoff.txt; fi

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The spare groups of the placed design, or of SPARE_DEF, against the places
# that the spare stage fixed
SPARE_DEF   ?= $(PLACED_DEF)
SPARE_START := $(LAYOUT_DIR)/04_spare.def

.PHONY: spare-report spare-report-test spare-picture
spare-report: $(SPARE_DEF) $(SPARE_START) $(NETLIST)
	python3 scripts/spare_report.py $(SPARE_DEF) $(NETLIST) --start $(SPARE_START)

spare-report-test: $(SPARE_DEF) $(SPARE_START) $(NETLIST)
	SPARE_DEF=$(SPARE_DEF) SPARE_START=$(SPARE_START) NETLIST=$(NETLIST) \
	  python3 -m unittest discover -s tests -p "test_spare_report.py"

spare-picture: $(SPARE_DEF)
	python3 scripts/layout_picture.py $(SPARE_DEF) $(BUILD)/spares.png --spares
