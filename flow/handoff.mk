# =============================================================================
# handoff.mk : hand-off views, manifest and model read-back
# =============================================================================

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_POWER_DIR ?= $(HANDOFF_DIR)_power
READBACK_DIR      ?= $(HANDOFF_DIR)_readback

.PHONY: handoff handoff-readback handoff-readback-test

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# $(call handoff_view,FILE,SOURCE,NOTE)
define handoff_view
HANDOFF_FILES += $(HANDOFF_DIR)/$1
HANDOFF_ENTRIES += "$(HANDOFF_DIR)/$1=$2=$3"
$(HANDOFF_DIR)/$1: $2
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_view,$(TOP).gds,$(LAYOUT_DIR)/final.gds,layout with kit cells and SRAM macros))
$(eval $(call handoff_view,$(TOP).v,$(LAYOUT_DIR)/final.v,routed netlist without fill cells))
$(eval $(call handoff_view,$(TOP).lef,$(VIEWS_DIR)/$(TOP).lef,abstract))
$(eval $(call handoff_view,$(TOP)_slow.lib,$(VIEWS_DIR)/$(TOP)_slow.lib,timing model at slow_1p08V_125C with the slow SPEF))
$(eval $(call handoff_view,$(TOP)_fast.lib,$(VIEWS_DIR)/$(TOP)_fast.lib,timing model at fast_1p32V_m40C with the fast SPEF))

# The kit's extraction rules for this flow hold one nominal model, so each
# corner's SPEF is the nominal extraction with its capacitance scaled.
$(eval $(call handoff_view,$(TOP)_slow.spef,$(LAYOUT_DIR)/final_slow.spef,parasitics at slow_1p08V_125C: nominal extraction with capacitance times 1.12))
$(eval $(call handoff_view,$(TOP)_fast.spef,$(LAYOUT_DIR)/final_fast.spef,parasitics at fast_1p32V_m40C: nominal extraction with capacitance times 0.88))

# Each mode's constraints are written by the timer from the final layout at
# each corner and at each grade's core period, so that the files stand
# alone. Budgets count from the register nearest the mean clock arrival,
# which differs between corners.
HANDOFF_MODE_SDC.func  := $(LAYOUT_SDC)
HANDOFF_MODE_SDC.shift := $(LAYOUT_SHIFT_SDC)
HANDOFF_MODE_SDC.bist  := $(LAYOUT_SDC) constraints/bist.sdc

# $(call handoff_sdc,GRADE,MODE,CORNER,NOTE)
define handoff_sdc
HANDOFF_FILES += $(HANDOFF_DIR)/$(TOP)_$1_$2_$3.sdc
HANDOFF_ENTRIES += "$(HANDOFF_DIR)/$(TOP)_$1_$2_$3.sdc=$(subst $(space),+,$(HANDOFF_MODE_SDC.$2) $(LAYOUT_DIR)/final_$3.spef)=$4"
$(HANDOFF_DIR)/$(TOP)_$1_$2_$3.sdc: flow/handoff_sdc.tcl $(HANDOFF_MODE_SDC.$2) $(LAYOUT_DIR)/09_final.odb $(LAYOUT_DIR)/final_$3.spef
	mkdir -p $$(@D)
	CORE_PERIOD_NS=$(GRADE_PERIOD.$1) HANDOFF_CORNER=$3 HANDOFF_SDC_FILES="$(HANDOFF_MODE_SDC.$2)" HANDOFF_SDC_OUT=$$@ \
	  $$(PNR_RUN) flow/handoff_sdc.tcl > $(LAYOUT_DIR)/handoff_$1_$2_$3.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/handoff_$1_$2_$3.log; rm -f $$@; exit 1; }
	grep "^handoff sdc:" $(LAYOUT_DIR)/handoff_$1_$2_$3.log
endef

HANDOFF_MODE_NOTE.func  := functional mode
HANDOFF_MODE_NOTE.shift := scan shift mode
HANDOFF_MODE_NOTE.bist  := memory BIST mode

$(foreach grade,$(GRADES),$(foreach mode,func shift bist,$(foreach corner,slow fast,$(eval \
  $(call handoff_sdc,$(grade),$(mode),$(corner),$(HANDOFF_MODE_NOTE.$(mode)) at the $(corner) corner and $(grade) MHz)))))

# Power of each grade, from the slow-corner table of the final layout with
# the slow SPEF. The make above has brought the final layout up to date, so
# the inner make takes its files as they stand and never remakes them.
HANDOFF_POWER_LAYOUT := $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final_slow.spef

# $(call handoff_power,GRADE)
define handoff_power
HANDOFF_FILES += $(HANDOFF_DIR)/$(TOP)_$1_power.rst
HANDOFF_ENTRIES += "$(HANDOFF_DIR)/$(TOP)_$1_power.rst=$(HANDOFF_POWER_DIR)/$1/report/table.rst=power at slow_1p08V_125C by part for the full load (workload), partial load (white band) and idle at $1 MHz"
$(HANDOFF_DIR)/$(TOP)_$1_power.rst: $(HANDOFF_POWER_LAYOUT) $(POWER_BENCH) $(POWER_CASES) scripts/power_table.py
	$$(MAKE) --no-print-directory power-table GRADE=$1 POWER_TABLE_DIR=$(HANDOFF_POWER_DIR)/$1 \
	  POWER_NETLIST=$(LAYOUT_DIR)/final.v POWER_LAYOUT=$(LAYOUT_DIR)/final.def \
	  POWER_SPEF=$(LAYOUT_DIR)/final_slow.spef $(HANDOFF_POWER_LAYOUT:%=-o %)
	mkdir -p $$(@D)
	cp $(HANDOFF_POWER_DIR)/$1/report/table.rst $$@
endef

$(foreach grade,$(GRADES),$(eval $(call handoff_power,$(grade))))

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# The manifest is written on every call, so that it names the commit of
# this checkout.
handoff: gds views $(HANDOFF_FILES)
	python3 scripts/manifest.py --out $(HANDOFF_DIR)/manifest.csv \
	  --database $(LAYOUT_DIR)/09_final.odb $(HANDOFF_ENTRIES)

# -----------------------------------------------------------------------------
# Read-back of the abstract and timing models
# -----------------------------------------------------------------------------

# $(call readback,CORNER,SDC,LIBERTY,FOLDER)
define readback
	mkdir -p $4
	READBACK_CORNER=$1 READBACK_SDC=$2 READBACK_LEF=$(HANDOFF_DIR)/$(TOP).lef READBACK_LIBERTY=$3 READBACK_DIR=$4 \
	  $(PNR_RUN) flow/readback.tcl > $4/readback_$1.log 2>&1 || { tail -20 $4/readback_$1.log; exit 1; }
endef

# The models are the same at both grades, and each grade's constraints give
# the clocks and the windows.
# $(call readback_grade,GRADE)
define readback_grade
$(READBACK_DIR)/$1/arcs_%.tsv: flow/readback.tcl $(HANDOFF_DIR)/$(TOP)_$1_func_%.sdc $(HANDOFF_DIR)/$(TOP).lef \
                               $(HANDOFF_DIR)/$(TOP)_%.lib
	$$(call readback,$$*,$(HANDOFF_DIR)/$(TOP)_$1_func_$$*.sdc,$(HANDOFF_DIR)/$(TOP)_$$*.lib,$(READBACK_DIR)/$1)
endef

$(foreach grade,$(GRADES),$(eval $(call readback_grade,$(grade))))

# Ports are reported in the groups of the interface specification.
READBACK_GROUPS := pix_* cmp_* vid_in_* vid_out_*
READBACK_COMPARE = python3 scripts/readback_compare.py $(READBACK_GROUPS:%=--group %)

# Every grade is compared before the target fails.
handoff-readback: $(foreach grade,$(GRADES),$(READBACK_DIR)/$(grade)/arcs_slow.tsv $(READBACK_DIR)/$(grade)/arcs_fast.tsv)
	failed=0; \
	$(foreach grade,$(GRADES), \
	  echo "read-back at $(grade) MHz"; \
	  $(READBACK_COMPARE) --out $(READBACK_DIR)/$(grade)/readback.rst \
	    --sdc slow=$(HANDOFF_DIR)/$(TOP)_$(grade)_func_slow.sdc --arcs slow=$(READBACK_DIR)/$(grade)/arcs_slow.tsv \
	    --sdc fast=$(HANDOFF_DIR)/$(TOP)_$(grade)_func_fast.sdc --arcs fast=$(READBACK_DIR)/$(grade)/arcs_fast.tsv \
	    || { echo "read-back failed at $(grade) MHz"; failed=$$((failed + 1)); }; ) \
	[ $$failed -eq 0 ]

# The test adds 5 ns to every clock-to-output table of cmp_tvalid in a copy
# of the slow model, and passes only if the comparison then fails on the
# compressed stream's outputs and on nothing else.
READBACK_TEST_DIR := $(READBACK_DIR)/altered
READBACK_TEST_SDC := $(HANDOFF_DIR)/$(TOP)_$(firstword $(GRADES))_func_slow.sdc

handoff-readback-test: flow/readback.tcl $(READBACK_TEST_SDC) $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_slow.lib
	mkdir -p $(READBACK_TEST_DIR)
	awk -v pin=cmp_tvalid -v shift=5.0 ' \
	  /^    (pin|bus)\(/ { inside = index($$0, "pin(\"" pin "\")") > 0 } \
	  inside && /cell_(rise|fall)\(/ { table = 1 } \
	  table && /"/ { \
	    line = $$0; text = ""; \
	    while (match(line, /-?[0-9]+\.[0-9]+/)) { \
	      text = text substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + shift); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = text line } \
	  table && /}/ { table = 0 } \
	  { print }' $(HANDOFF_DIR)/$(TOP)_slow.lib > $(READBACK_TEST_DIR)/$(TOP)_slow.lib
	! cmp -s $(HANDOFF_DIR)/$(TOP)_slow.lib $(READBACK_TEST_DIR)/$(TOP)_slow.lib
	$(call readback,slow,$(READBACK_TEST_SDC),$(READBACK_TEST_DIR)/$(TOP)_slow.lib,$(READBACK_TEST_DIR))
	status=0; $(READBACK_COMPARE) --out $(READBACK_TEST_DIR)/readback.rst \
	  --sdc slow=$(READBACK_TEST_SDC) --arcs slow=$(READBACK_TEST_DIR)/arcs_slow.tsv > $(READBACK_TEST_DIR)/compare.log 2>&1 || status=$$?; \
	cat $(READBACK_TEST_DIR)/compare.log; \
	failures=$$(grep -E "^FAIL " $(READBACK_TEST_DIR)/compare.log | cut -d" " -f1-4 | sort -u); \
	[ $$status -eq 1 ] && [ "$$failures" = "FAIL cmp_*:output slow clock_to_output_max" ] \
	  || { echo "read-back test: the altered model was not caught as expected"; exit 1; }
	echo "read-back test: the altered model fails as expected"

# The LEF abstract's outline and signal pins against the frozen pins of
# release 1.0 (flow/pins_frozen.tcl)
.PHONY: handoff-pins
handoff-pins: $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/frozen_pins.py --check-lef $<

# The LEF abstract's outline and signal pins against release 1.4's, whose
# summary is committed (scripts/lef_compare.py --summary), and a moved pin
# must fail the comparison.
HANDOFF_LEF_1_4 := tests/views/band_compressor_1_4_lef.json

.PHONY: handoff-lef-1-4
handoff-lef-1-4: $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/lef_compare.py $(HANDOFF_LEF_1_4) $<
	mkdir -p $(BUILD)/lef_test
	sed -E '0,/^\s*RECT /s/^(\s*RECT\s+)([0-9.]+)/\1999.999/' $< > $(BUILD)/lef_test/moved_pin.lef
	! python3 scripts/lef_compare.py $(HANDOFF_LEF_1_4) $(BUILD)/lef_test/moved_pin.lef > $(BUILD)/lef_test/moved_pin.txt
	tail -1 $(BUILD)/lef_test/moved_pin.txt

# The LEF abstract's pins against the released block's by name, side and
# order (scripts/pin_order.py), for a product with an outline of its own
.PHONY: handoff-pin-order
handoff-pin-order: $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/pin_order.py $(PIN_REFERENCE) $<
