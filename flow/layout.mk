# =============================================================================
# layout.mk : layout stages from floorplan to placement
# =============================================================================

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_SDC := constraints/$(TOP).sdc

export LAYOUT_DIR
export DESIGN   := $(TOP)
export NETLIST  := $(SYNTH_DIR)/$(TOP).v
export SDC_FILE := $(LAYOUT_SDC)

LAYOUT_SHIFT_SDC := constraints/shift.sdc
export SHIFT_SDC_FILE := $(LAYOUT_SHIFT_SDC)

# Global placement is not legal, so the checks read the design after the
# detailed placement, which takes seconds.
PLACE_TARGET   := place-global
PLACED_DEF     := $(LAYOUT_DIR)/05_detail.def
PLACED_NETLIST := $(LAYOUT_DIR)/05_detail.v

.PHONY: floorplan place place-global picture floorplan-check floorplan-check-test pin-order pin-order-test region-density region-density-test \
        gap-wires

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# Each stage is stamped with its scripts and the settings of its own groups,
# so that an edit reruns the layout from the first stage that reads it.
# The product's file counts with the shared settings.
# Stamps hold committed files only. A built file such as the netlist is a
# plain prerequisite, because a stamp is taken when make reads this file,
# before the build has made it, and the next make call would then see it
# change.
layout_settings = $(shell cat flow/settings.tcl flow/products/$(PRODUCT).tcl | grep -E '^set ($(subst $(space),|,$1))_' | md5sum) period $(FLOW_CORE_PERIOD)

FLOORPLAN_STAMP := $(call stamp,$(LAYOUT_DIR),floorplan,flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_frozen.tcl,$(call layout_settings,kit floorplan macro pin))
SCAN_STAMP      := $(call stamp,$(LAYOUT_DIR),scan,flow/setup.tcl flow/scan_swap.tcl,$(call layout_settings,kit scan))
GRID_STAMP      := $(call stamp,$(LAYOUT_DIR),grid,flow/setup.tcl flow/taps.tcl flow/power_grid.tcl,$(call layout_settings,kit macro grid))
GLOBAL_STAMP    := $(call stamp,$(LAYOUT_DIR),global,flow/setup.tcl flow/global_place.tcl tools/placement_hook.tcl $(LAYOUT_SDC),$(call layout_settings,kit macro place))
STITCH_STAMP    := $(call stamp,$(LAYOUT_DIR),stitch,flow/setup.tcl flow/scan_stitch.tcl,$(call layout_settings,kit scan))
SPARE_STAMP     := $(call stamp,$(LAYOUT_DIR),spare,flow/setup.tcl flow/spare_cells.tcl $(LAYOUT_SDC),$(call layout_settings,kit spare))
DETAIL_STAMP    := $(call stamp,$(LAYOUT_DIR),detail,flow/setup.tcl flow/detail_place.tcl flow/reset_tree.tcl $(LAYOUT_SDC),$(call layout_settings,kit place))

# $(call layout_stage,SCRIPT,LOG)
define layout_stage
	CORE_PERIOD_NS=$(FLOW_CORE_PERIOD) $(PNR_RUN) $1 > $2 2>&1 || { tail -40 $2; exit 1; }
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(LAYOUT_DIR)/01_floorplan.odb: $(FLOORPLAN_STAMP) $(NETLIST)
	$(call layout_stage,flow/floorplan.tcl,$(LAYOUT_DIR)/01_floorplan.log)
	grep -E "^(outline|video corridor|entry|request registers|test access):" $(LAYOUT_DIR)/01_floorplan.log

$(LAYOUT_DIR)/02_scan.odb: $(SCAN_STAMP) $(LAYOUT_DIR)/01_floorplan.odb
	$(call layout_stage,flow/scan_swap.tcl,$(LAYOUT_DIR)/02_scan.log)
	grep -E "^scan swap:" $(LAYOUT_DIR)/02_scan.log

$(LAYOUT_DIR)/03_grid.odb: $(GRID_STAMP) $(LAYOUT_DIR)/02_scan.odb
	$(call layout_stage,flow/power_grid.tcl,$(LAYOUT_DIR)/03_grid.log)
	grep -E "^grid:" $(LAYOUT_DIR)/03_grid.log

# The stage also fails on unread or unmatched constraints, unconstrained
# endpoints, an illegal macro or an open supply.
$(LAYOUT_DIR)/04_global.odb: $(GLOBAL_STAMP) $(LAYOUT_DIR)/03_grid.odb
	$(call layout_stage,flow/global_place.tcl,$(LAYOUT_DIR)/04_global.log)
	grep -E "^(tie cells|Design area|worst slack|tns)" $(LAYOUT_DIR)/04_global.log

# Chains are cut in after the first global placement, so that they follow
# the flops' places.
$(LAYOUT_DIR)/04_stitch.odb: $(STITCH_STAMP) $(LAYOUT_DIR)/04_global.odb
	$(call layout_stage,flow/scan_stitch.tcl,$(LAYOUT_DIR)/04_stitch.log)
	grep -E "^scan (chain|stitch)" $(LAYOUT_DIR)/04_stitch.log

# Spare groups are fixed ahead of the detailed placement, which then
# legalizes the design around them.
$(LAYOUT_DIR)/04_spare.odb $(LAYOUT_DIR)/04_spare.def &: $(SPARE_STAMP) $(LAYOUT_DIR)/04_stitch.odb $(NETLIST)
	$(call layout_stage,flow/spare_cells.tcl,$(LAYOUT_DIR)/04_spare.log)
	grep -E "^spare (groups|cells)" $(LAYOUT_DIR)/04_spare.log

$(LAYOUT_DIR)/05_detail.odb: $(DETAIL_STAMP) $(LAYOUT_DIR)/04_spare.odb
	$(call layout_stage,flow/detail_place.tcl,$(LAYOUT_DIR)/05_detail.log)
	cat $(LAYOUT_DIR)/05_detail.rpt

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/05_detail.odb

floorplan: $(LAYOUT_DIR)/01_floorplan.odb

place-global: $(LAYOUT_DIR)/04_global.odb

place: $(LAYOUT_DIR)/05_detail.odb

# -----------------------------------------------------------------------------
# Checks and picture
# -----------------------------------------------------------------------------

floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

floorplan-check-test: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) python3 -m unittest discover -s tests -p "test_check_floorplan.py"

# The product's pins against the released block's by name, side and order
# (the committed summary of the 1.4 abstract, whose pins 1.5 keeps), and bad
# copies that must fail
PIN_REFERENCE := tests/views/band_compressor_1_4_lef.json
PIN_DEF       ?= $(PLACED_DEF)

pin-order: $(PIN_DEF)
	python3 scripts/pin_order.py $(PIN_REFERENCE) $(PIN_DEF)

pin-order-test: $(PIN_DEF)
	PIN_DEF=$(PIN_DEF) PIN_REFERENCE=$(PIN_REFERENCE) python3 -m unittest discover -s tests -p "test_pin_order.py"

# Cells and density of each region at placement, against the product's
# ceiling on a region's density
region-density: $(PLACED_DEF)
	python3 scripts/region_density.py $(PLACED_DEF) \
	  --ceiling $$(grep -hE '^set place_region_ceiling ' flow/products/$(PRODUCT).tcl | awk '{ print $$3 }')

# A ceiling under the densest region must fail.
region-density-test: $(PLACED_DEF)
	! python3 scripts/region_density.py $(PLACED_DEF) --ceiling 0.30 > $(LAYOUT_DIR)/region_density_test.txt
	grep -q "REGION DENSITY FAIL" $(LAYOUT_DIR)/region_density_test.txt
	echo "region density test: fails as it should"

# Signal wires through the column gaps of the history block on the final
# layout, by layer, against the tracks of each gap (a report, no limit)
gap-wires: $(LAYOUT_DIR)/final.def
	python3 scripts/gap_wires.py $(LAYOUT_DIR)/final.def

picture: $(PLACED_DEF)
	python3 scripts/layout_picture.py $(PLACED_DEF) doc/layout$(PRODUCT_SUFFIX).png

# Scan shift run on the placed netlist
include tools/scan.mk
