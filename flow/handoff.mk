# =============================================================================
# handoff.mk : hand-off views, manifest and model read-back
# =============================================================================

HANDOFF_DIR  ?= $(BUILD)/handoff
READBACK_DIR ?= $(HANDOFF_DIR)_readback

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
$(eval $(call handoff_view,$(TOP)_func.sdc,$(LAYOUT_SDC),functional mode))
$(eval $(call handoff_view,$(TOP)_shift.sdc,$(LAYOUT_SHIFT_SDC),scan shift mode))

# BIST mode is the functional constraints with the macros' BIST ports
# enabled, merged into one file.
BIST_SDC_PARTS := $(LAYOUT_SDC) constraints/bist.sdc
HANDOFF_FILES += $(HANDOFF_DIR)/$(TOP)_bist.sdc
HANDOFF_ENTRIES += "$(HANDOFF_DIR)/$(TOP)_bist.sdc=$(subst $(space),+,$(BIST_SDC_PARTS))=memory BIST mode"

$(HANDOFF_DIR)/$(TOP)_bist.sdc: $(BIST_SDC_PARTS)
	mkdir -p $(@D)
	cat $^ > $@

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

# $(call readback,CORNER,LIBERTY,FOLDER)
define readback
	mkdir -p $3
	READBACK_CORNER=$1 READBACK_LEF=$(HANDOFF_DIR)/$(TOP).lef READBACK_LIBERTY=$2 READBACK_DIR=$3 \
	  $(PNR_RUN) flow/readback.tcl > $3/readback_$1.log 2>&1 || { tail -20 $3/readback_$1.log; exit 1; }
endef

$(READBACK_DIR)/arcs_%.tsv: flow/readback.tcl $(LAYOUT_SDC) $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_%.lib
	$(call readback,$*,$(HANDOFF_DIR)/$(TOP)_$*.lib,$(READBACK_DIR))

handoff-readback: $(READBACK_DIR)/arcs_slow.tsv $(READBACK_DIR)/arcs_fast.tsv
	python3 scripts/readback_compare.py --sdc $(LAYOUT_SDC) --out $(READBACK_DIR)/readback.rst \
	  --arcs slow=$(READBACK_DIR)/arcs_slow.tsv --arcs fast=$(READBACK_DIR)/arcs_fast.tsv

# The test adds 5 ns to every clock-to-output table of cmp_tvalid in a copy
# of the slow model, and passes only if the comparison then fails on the
# compressed stream's outputs and on nothing else.
READBACK_TEST_DIR := $(READBACK_DIR)/altered

handoff-readback-test: flow/readback.tcl $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_slow.lib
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
	$(call readback,slow,$(READBACK_TEST_DIR)/$(TOP)_slow.lib,$(READBACK_TEST_DIR))
	status=0; python3 scripts/readback_compare.py --sdc $(LAYOUT_SDC) --out $(READBACK_TEST_DIR)/readback.rst \
	  --arcs slow=$(READBACK_TEST_DIR)/arcs_slow.tsv > $(READBACK_TEST_DIR)/compare.log 2>&1 || status=$$?; \
	cat $(READBACK_TEST_DIR)/compare.log; \
	failures=$$(grep -E "^FAIL " $(READBACK_TEST_DIR)/compare.log | cut -d" " -f1-4 | sort -u); \
	[ $$status -eq 1 ] && [ "$$failures" = "FAIL cmp_*:output slow clock_to_output_max" ] \
	  || { echo "read-back test: the altered model was not caught as expected"; exit 1; }
	echo "read-back test: the altered model fails as expected"
