# =============================================================================
# grades.mk : path classes of a layout at each speed grade
# =============================================================================

PATHS_LAYOUT_DIR ?= $(LAYOUT_DIR)
PATHS_DIR        ?= $(BUILD)/path_classes
PATHS_MODES      := func shift bist
PATHS_CORNERS    := slow fast

PATHS_SDC.func  := $(LAYOUT_SDC)
PATHS_SDC.shift := $(LAYOUT_SHIFT_SDC)
PATHS_SDC.bist  := $(LAYOUT_SDC) constraints/bist.sdc

# Setup goal of each grade on every path (hold 0 at both), and the setup
# that a metal-only change on spares costs (Band compressor: block plan,
# section 10.2)
PATHS_GOAL.120 := 0.30
PATHS_GOAL.130 := 0.10
PATHS_SPARE_COST := 0.50

.PHONY: path-classes path-classes-test

# -----------------------------------------------------------------------------
# Worst path to each endpoint
# -----------------------------------------------------------------------------

# PATHS_STAGE=05_detail times the placed design instead of the final one
# (ideal clocks, wires estimated from placement), into its own folder.
PATHS_STAGE ?= 09_final
PATHS_STAGE_INPUTS.09_final  = $(PATHS_LAYOUT_DIR)/09_final.odb $(PATHS_LAYOUT_DIR)/final_$1.spef
PATHS_STAGE_INPUTS.05_detail = $(PATHS_LAYOUT_DIR)/05_detail.odb
ifneq ($(PATHS_STAGE),09_final)
PATHS_DIR := $(PATHS_DIR)_$(PATHS_STAGE)
endif

# $(call path_run,GRADE,MODE,CORNER)
define path_run
$(PATHS_DIR)/$1/$2_$3.tsv: $(call PATHS_STAGE_INPUTS.$(PATHS_STAGE),$3) flow/path_classes.tcl $(PATHS_SDC.$2)
	mkdir -p $(PATHS_DIR)/$1
	LAYOUT_DIR=$(PATHS_LAYOUT_DIR) PATHS_CORNER=$3 PATHS_MODE=$2 PATHS_SDC="$(PATHS_SDC.$2)" PATHS_STAGE=$(PATHS_STAGE) \
	  PATHS_OUT=$$@.part CORE_PERIOD_NS=$(GRADE_PERIOD.$1) $(PNR_RUN) flow/path_classes.tcl \
	  > $(PATHS_DIR)/$1/$2_$3.log 2>&1 || { tail -20 $(PATHS_DIR)/$1/$2_$3.log; exit 1; }
	mv $$@.part $$@
endef
$(foreach grade,$(GRADES),$(foreach mode,$(PATHS_MODES),$(foreach corner,$(PATHS_CORNERS),\
  $(eval $(call path_run,$(grade),$(mode),$(corner))))))

# -----------------------------------------------------------------------------
# Class tables
# -----------------------------------------------------------------------------

# One table of setup and one of hold for each grade, over every mode and
# corner. Classes below their goal are listed, not failed: the sign-off
# slack check judges the layout.
path-classes: $(foreach grade,$(GRADES),$(PATHS_DIR)/$(grade)/classes.rst)

define class_table
$(PATHS_DIR)/$1/classes.rst: scripts/path_classes.py \
    $(foreach mode,$(PATHS_MODES),$(foreach corner,$(PATHS_CORNERS),$(PATHS_DIR)/$1/$(mode)_$(corner).tsv))
	python3 scripts/path_classes.py $$(filter %.tsv,$$^) --setup-goal $(PATHS_GOAL.$1) \
	  --spare-cost $(PATHS_SPARE_COST) --report $$@
endef
$(foreach grade,$(GRADES),$(eval $(call class_table,$(grade))))

# The sorting must fail on a run file it cannot read.
path-classes-test: $(PATHS_DIR)/130/func_slow.tsv
	mkdir -p $(PATHS_DIR)/test
	head -5 $< > $(PATHS_DIR)/test/cut.tsv
	printf 'setup\t0.1\tonly three fields\n' >> $(PATHS_DIR)/test/cut.tsv
	if python3 scripts/path_classes.py $(PATHS_DIR)/test/cut.tsv --setup-goal 0.10 \
	     --report $(PATHS_DIR)/test/cut.rst > $(PATHS_DIR)/test/cut.log 2>&1; then \
	  echo "path classes passed a line it cannot read"; exit 1; fi
	grep -q "cannot be read" $(PATHS_DIR)/test/cut.log
	echo "path classes test: fails as it should"

# Worst read and input slack of each SRAM macro, over every mode and corner
# of the first grade (a report, no limit)
.PHONY: bank-slack
bank-slack: $(foreach mode,$(PATHS_MODES),$(foreach corner,$(PATHS_CORNERS),$(PATHS_DIR)/$(firstword $(GRADES))/$(mode)_$(corner).tsv))
	python3 scripts/bank_slack.py $^ | tee $(PATHS_DIR)/$(firstword $(GRADES))/bank_slack.txt

# -----------------------------------------------------------------------------
# Worst paths of the sign-off runs
# -----------------------------------------------------------------------------

# The worst setup and hold path of each mode and corner, read from the
# timing reports of the whole sign-off run of each grade of the product
WORST_RUNS = $(foreach grade,$(GRADES),$(grade)=$(BUILD)/signoff_full$(call grade_suffix,$(grade))/timing)

.PHONY: worst-paths
worst-paths: scripts/worst_paths.py
	python3 scripts/worst_paths.py $(WORST_RUNS) --report $(BUILD)/worst_paths.rst

# -----------------------------------------------------------------------------
# Design description of the 130 MHz grade
# -----------------------------------------------------------------------------

# The sign-off command runs the bench, gate simulation and power at the
# first clock's period of its design file, so the 130 MHz configuration
# names a copy of design.json with clk at 7.69 ns. The copy is generated
# and committed, and grade-designs-check fails when it no longer follows.
GRADE_DESIGN.130 := designs/band_compressor_130.json

.PHONY: grade-designs grade-designs-check grade-designs-test
grade-designs:
	python3 scripts/grade_design.py --period-ns $(GRADE_PERIOD.130) --out $(GRADE_DESIGN.130)

grade-designs-check:
	python3 scripts/grade_design.py --period-ns $(GRADE_PERIOD.130) --out $(GRADE_DESIGN.130) --check

grade-designs-test:
	mkdir -p $(BUILD)/grade_design
	sed 's/7\.69/7.70/' $(GRADE_DESIGN.130) > $(BUILD)/grade_design/stale.json
	if python3 scripts/grade_design.py --period-ns $(GRADE_PERIOD.130) --out $(BUILD)/grade_design/stale.json --check; then \
	  echo "grade design check passed a stale copy"; exit 1; fi
	echo "grade design test: fails as it should"
