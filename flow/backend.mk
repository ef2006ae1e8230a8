# =============================================================================
# backend.mk : clock tree, routing, final views and GDS
# =============================================================================

VIEWS_DIR := $(LAYOUT_DIR)/views

.PHONY: cts groute route eco finish gds views layout layout-slack picture-final

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

CTS_STAMP    := $(call stamp,$(LAYOUT_DIR),cts,flow/setup.tcl flow/corners.tcl flow/clock.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC),$(call layout_settings,kit clock) $(CLOCK_TREE_OPTIONS))
GROUTE_STAMP := $(call stamp,$(LAYOUT_DIR),groute,flow/setup.tcl flow/corners.tcl flow/route.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC),$(call layout_settings,kit clock route))
ROUTE_STAMP  := $(call stamp,$(LAYOUT_DIR),route,flow/route.tcl,$(call layout_settings,route))
ECO_STAMP    := $(call stamp,$(LAYOUT_DIR),eco,flow/corners.tcl flow/eco.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC),$(call layout_settings,route eco finish))
FINISH_STAMP := $(call stamp,$(LAYOUT_DIR),finish,flow/corners.tcl flow/finish.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC),$(call layout_settings,finish))
GDS_STAMP    := $(call stamp,$(LAYOUT_DIR),gds,flow/gds.py,$(MACROS))
VIEWS_STAMP  := $(call stamp,$(LAYOUT_DIR),views,flow/views.tcl $(LAYOUT_SDC),$(call layout_settings,kit clock finish))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(LAYOUT_DIR)/06_cts.odb: $(CTS_STAMP) $(LAYOUT_DIR)/05_detail.odb
	$(call layout_stage,flow/clock.tcl,$(LAYOUT_DIR)/06_cts.log)
	cat $(LAYOUT_DIR)/06_cts.timing.rpt

# The global stage fails on overflow, and detailed routing starts only from
# its database.
$(LAYOUT_DIR)/07_groute.odb: export ROUTE_STAGE := global
$(LAYOUT_DIR)/07_groute.odb: $(GROUTE_STAMP) $(LAYOUT_DIR)/06_cts.odb
	$(call layout_stage,flow/route.tcl,$(LAYOUT_DIR)/07_groute.log)
	grep -E "GRT-9010|GRT-0018" $(LAYOUT_DIR)/07_groute.log || true
	cat $(LAYOUT_DIR)/07_groute.timing.rpt

$(LAYOUT_DIR)/08_route.odb: export ROUTE_STAGE := detail
$(LAYOUT_DIR)/08_route.odb: $(ROUTE_STAMP) $(LAYOUT_DIR)/07_groute.odb
	$(call layout_stage,flow/route.tcl,$(LAYOUT_DIR)/08_route.log)
	cat $(LAYOUT_DIR)/08_route.rpt

# The last limit misses are repaired on the routed database.
$(LAYOUT_DIR)/08_eco.odb: $(ECO_STAMP) $(LAYOUT_DIR)/08_route.odb
	$(call layout_stage,flow/eco.tcl,$(LAYOUT_DIR)/08_eco.log)
	cat $(LAYOUT_DIR)/08_eco.rpt

$(LAYOUT_DIR)/09_final.odb: $(FINISH_STAMP) $(LAYOUT_DIR)/08_eco.odb
	$(call layout_stage,flow/finish.tcl,$(LAYOUT_DIR)/09_final.log)
	cat $(LAYOUT_DIR)/09_final.timing.rpt

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/final_slow.spef $(LAYOUT_DIR)/final_fast.spef $(LAYOUT_DIR)/final.sdc: $(LAYOUT_DIR)/09_final.odb

$(LAYOUT_DIR)/final.gds: $(GDS_STAMP) $(LAYOUT_DIR)/09_final.odb $(LAYOUT_DIR)/final.def
	klayout -b -r flow/gds.py -rd def_path=$(LAYOUT_DIR)/final.def -rd gds_path=$@ \
	  -rd top=$(TOP) -rd macros="$(MACROS)" > $(LAYOUT_DIR)/final.gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/final.gds.log; exit 1; }
	tail -1 $(LAYOUT_DIR)/final.gds.log

# Each corner's model comes from a session of its own.
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_slow.lib: export VIEW_CORNER := slow
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_slow.lib &: $(VIEWS_STAMP) $(LAYOUT_DIR)/09_final.odb
	$(call layout_stage,flow/views.tcl,$(LAYOUT_DIR)/views_slow.log)

$(VIEWS_DIR)/$(TOP)_fast.lib: export VIEW_CORNER := fast
$(VIEWS_DIR)/$(TOP)_fast.lib: $(VIEWS_STAMP) $(LAYOUT_DIR)/09_final.odb
	$(call layout_stage,flow/views.tcl,$(LAYOUT_DIR)/views_fast.log)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

cts: $(LAYOUT_DIR)/06_cts.odb

groute: $(LAYOUT_DIR)/07_groute.odb

route: $(LAYOUT_DIR)/08_route.odb

eco: $(LAYOUT_DIR)/08_eco.odb

finish: $(LAYOUT_DIR)/09_final.odb

gds: $(LAYOUT_DIR)/final.gds

views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib

layout: gds views

# The committed picture of the routed layout
picture-final: $(LAYOUT_DIR)/final.gds
	python3 scripts/gds_picture.py $< doc/layout$(PRODUCT_SUFFIX).png

layout-slack: $(LAYOUT_DIR)/final.gds
	signoff run $(CONFIG) -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff_slack
