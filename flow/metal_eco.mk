# =============================================================================
# metal_eco.mk : metal-only change on the release database
# =============================================================================

# A change is given by its folder under eco/ (ECO_PATCH_DIR=eco/NAME),
# which holds its patches, change.mk and its layout script change.tcl.
# Without one, every target of this file stops.
ECO_TARGETS := eco-copy eco-synth eco-points eco-plan eco-layout eco-paths eco-signoff eco-bench-netlist \
               eco-spare-report eco-picture eco-handoff eco-handoff-readback eco-handoff-pins

.PHONY: $(ECO_TARGETS)

ifeq ($(strip $(ECO_PATCH_DIR)),)

$(ECO_TARGETS):
	@echo "$@: no metal-only change is given. Set ECO_PATCH_DIR to the change's folder under eco/," \
	  "which holds its patches, change.mk and change.tcl." >&2
	@exit 1

else

override ECO_PATCH_DIR := $(patsubst %/,%,$(ECO_PATCH_DIR))
ECO_NAME      := $(notdir $(ECO_PATCH_DIR))
ECO_PATCHES   := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_SCRIPT    ?= $(ECO_PATCH_DIR)/change.tcl
ECO_CONFIG    ?= signoff/$(TOP)_eco.toml

# The change's settings, each of which can also be given on the command
# line: ECO_POINTS names the changed points of the patched netlist, and
# ECO_PATH_POINTS the same points as timing pins, with the new flops'
# inputs. ECO_TESTS lists the bench runs that hold the change's cases, and
# ECO_CONFIG is its own sign-off configuration.
-include $(ECO_PATCH_DIR)/change.mk

ECO_MISSING := $(strip $(foreach variable,ECO_POINTS ECO_PATH_POINTS ECO_TESTS,$(if $(strip $($(variable))),,$(variable))))

ifeq ($(ECO_PATCHES),)
$(error metal eco: $(ECO_PATCH_DIR) holds no patch)
endif
ifneq ($(ECO_MISSING),)
$(error metal eco: $(ECO_MISSING) not set, give them in $(ECO_PATCH_DIR)/change.mk or on the command line)
endif

ECO_DIR     := $(BUILD)/eco_metal
ECO_SRC     := $(ECO_DIR)/src
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_FINAL   := $(ECO_LAYOUT)/final.v
ECO_CHAINS  := $(ECO_LAYOUT)/final.chains

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The frozen files are never edited. The patches are applied to a copy of
# the RTL, bench, model and cases, which the change's configuration names.
ECO_COPY_SOURCES := $(shell find rtl tb model tests/cases -type f -not -name '*.pyc' 2>/dev/null | sort) design.json
ECO_COPY := $(call stamp,$(ECO_DIR),copy,$(ECO_COPY_SOURCES) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_PATCHES))

$(ECO_SRC)/design.json: $(ECO_COPY)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --copy $(ECO_SRC)

eco-copy: $(ECO_SRC)/design.json

# Synthesis follows the patches that touch rtl/ alone, so that a bench or
# model patch does not lay the change out again.
ECO_RTL_PATCHES := $(shell grep -l '^+++ b/rtl/' $(ECO_PATCHES))
ECO_RTL_STAMP   := $(call stamp,$(ECO_DIR),rtl,$(RTL_FILES) rtl/files.f $(ECO_RTL_PATCHES) scripts/eco_design.py,)

eco-synth: $(ECO_NETLIST)

include tools/metal_eco.mk

# -----------------------------------------------------------------------------
# Points of difference and the layout change
# -----------------------------------------------------------------------------

# Base nets that carry each changed point's inputs, found by simulation of
# both netlists from shared register and port values
$(ECO_DIR)/points.json: scripts/eco_points.py $(ECO_NETLIST) $(LAYOUT_DIR)/final.v $(ECO_DIR)/differences/report.json
	python3 scripts/eco_points.py --base $(LAYOUT_DIR)/final.v --patched $(ECO_NETLIST) --lib $(CELL_LIB_SLOW) \
	  $(foreach point,$(ECO_POINTS),--point '$(point)') --out $@ > $(ECO_DIR)/points.txt
	cat $(ECO_DIR)/points.txt

eco-points: $(ECO_DIR)/points.json

# $(call eco_stage,SCRIPT,LOG,VARIABLES)
define eco_stage
	mkdir -p $(ECO_LAYOUT)
	LAYOUT_DIR=$(ECO_LAYOUT) NETLIST=$(ECO_NETLIST) $3 $(PNR_RUN) $1 > $2 2>&1 || { tail -40 $2; exit 1; }
endef

ECO_START_VARIABLES = ECO_START_DB=$(LAYOUT_DIR)/09_final.odb ECO_CHAINS=$(LAYOUT_DIR)/04_stitch.chains \
                      ECO_SCRIPT=$(ECO_SCRIPT) ECO_PATH_POINTS='$(ECO_PATH_POINTS)'
ECO_START_FILES     = flow/metal_eco.tcl flow/corners.tcl $(ECO_SCRIPT) $(LAYOUT_DIR)/09_final.odb $(ECO_DIR)/points.json

# The plan: spares chosen, nets cut and joined, and the slack of each
# changed point on the base and with estimated wires, without routing
$(ECO_LAYOUT)/08_eco_plan.plan.rpt: $(ECO_START_FILES)
	$(call eco_stage,flow/metal_eco.tcl,$(ECO_LAYOUT)/08_eco_plan.log,$(ECO_START_VARIABLES) ECO_PLAN_ONLY=1)

eco-plan: $(ECO_LAYOUT)/08_eco_plan.plan.rpt
	cat $<

$(ECO_LAYOUT)/08_eco.odb: $(ECO_START_FILES)
	$(call eco_stage,flow/metal_eco.tcl,$(ECO_LAYOUT)/08_eco.log,$(ECO_START_VARIABLES))
	cat $(ECO_LAYOUT)/08_eco.rpt

$(ECO_LAYOUT)/08_eco.plan.rpt $(ECO_LAYOUT)/08_eco.rpt: $(ECO_LAYOUT)/08_eco.odb

# The release scripts finish the database and write its views.
$(ECO_LAYOUT)/09_final.odb: flow/finish.tcl $(ECO_LAYOUT)/08_eco.odb
	$(call eco_stage,flow/finish.tcl,$(ECO_LAYOUT)/09_final.log)
	cat $(ECO_LAYOUT)/09_final.timing.rpt

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final_slow.spef \
  $(ECO_LAYOUT)/final_fast.spef $(ECO_LAYOUT)/final.sdc: $(ECO_LAYOUT)/09_final.odb

$(ECO_LAYOUT)/final.gds: flow/gds.py $(ECO_LAYOUT)/final.def
	klayout -b -r flow/gds.py -rd def_path=$(ECO_LAYOUT)/final.def -rd gds_path=$@ \
	  -rd top=$(TOP) -rd macros="$(MACROS)" > $(ECO_LAYOUT)/final.gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/final.gds.log; exit 1; }
	tail -1 $(ECO_LAYOUT)/final.gds.log

$(ECO_LAYOUT)/views/$(TOP).lef $(ECO_LAYOUT)/views/$(TOP)_slow.lib &: flow/views.tcl $(ECO_LAYOUT)/09_final.odb
	$(call eco_stage,flow/views.tcl,$(ECO_LAYOUT)/views_slow.log,VIEW_CORNER=slow)

$(ECO_LAYOUT)/views/$(TOP)_fast.lib: flow/views.tcl $(ECO_LAYOUT)/09_final.odb
	$(call eco_stage,flow/views.tcl,$(ECO_LAYOUT)/views_fast.log,VIEW_CORNER=fast)

# Each chain's length is read from the changed netlist.
$(ECO_CHAINS): scripts/scan_chains.py $(ECO_FINAL)
	python3 scripts/scan_chains.py --netlist $(ECO_FINAL) --out $@

# Slack through every point of the change after routing, one session for
# each corner and mode
ECO_PATH_RUNS      := func_slow func_fast shift_slow shift_fast
ECO_PATH_SDC_func  := constraints/$(TOP).sdc
ECO_PATH_SDC_shift := constraints/shift.sdc

$(ECO_LAYOUT)/paths/%.txt: flow/eco_paths.tcl $(ECO_LAYOUT)/09_final.odb
	mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_LAYOUT) PATHS_CORNER=$(lastword $(subst _, ,$*)) PATHS_REPORT=$@ \
	  PATHS_SDC="$(ECO_PATH_SDC_$(firstword $(subst _, ,$*)))" PATHS_POINTS='$(ECO_PATH_POINTS)' \
	  $(PNR_RUN) flow/eco_paths.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

eco-paths: $(ECO_PATH_RUNS:%=$(ECO_LAYOUT)/paths/%.txt)
	@for run in $(ECO_PATH_RUNS); do echo "== $$run"; cat $(ECO_LAYOUT)/paths/$$run.txt; done

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/views/$(TOP).lef $(ECO_LAYOUT)/views/$(TOP)_slow.lib \
            $(ECO_LAYOUT)/views/$(TOP)_fast.lib $(ECO_CHAINS)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

ECO_RTL   := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH := $(ECO_SRC)/tb/band_compressor_tb.sv

# The own checks run on the changed netlist with the patched RTL and bench.
# The layout reports read the changed database.
ECO_CHECK_VARIABLES = \
  SCAN_DIR=$(ECO_DIR)/scan/shift SCAN_NETLIST=$(ECO_FINAL) SCAN_CHAINS=$(ECO_CHAINS) \
  BIST_DIR=$(ECO_DIR)/bist BIST_NETLIST=$(ECO_FINAL) BIST_HEAD_DIR=$(ECO_DIR)/bist_plant BIST_RTL="$(ECO_RTL)" \
  FOUR_STATE_DIR=$(ECO_DIR)/verify/four_state FOUR_STATE_RTL="$(ECO_RTL)" FOUR_STATE_NETLIST=$(ECO_FINAL) \
  FOUR_STATE_BENCH=$(ECO_SRC)/tb/four_state_tb.sv \
  ACTIVITY_DIR=$(ECO_DIR)/verify/activity ACTIVITY_NETLIST=$(ECO_FINAL) ACTIVITY_BENCH=$(ECO_BENCH) \
  POWER_DIR=$(ECO_DIR)/power POWER_NETLIST=$(ECO_FINAL) POWER_BENCH=$(ECO_BENCH) \
  POWER_LAYOUT=$(ECO_LAYOUT)/final.def POWER_SPEF=$(ECO_LAYOUT)/final.spef OUTLINE_DEF=$(ECO_LAYOUT)/final.def \
  CLOCK_LAYOUT_DIR=$(ECO_LAYOUT)

ECO_OWN_CHECKS = $(filter-out spare-report,$(OWN_CHECKS)) gating-report reset-depth clock-report eco-spare-report \
                 eco-bench-netlist

eco-signoff:
	@[ -f $(ECO_CONFIG) ] || { echo "eco-signoff: no sign-off configuration $(ECO_CONFIG) for $(ECO_NAME)" >&2; exit 1; }
	$(MAKE) gds views
	$(MAKE) eco-layout
	status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) $$check $(ECO_CHECK_VARIABLES) || { echo "own check failed on the change: $$check"; status=1; }; \
	done; \
	exit $$status

# Used spares connected, and the free ones tied in their groups
eco-spare-report: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/08_eco.plan.rpt
	python3 scripts/spare_report.py $(ECO_LAYOUT)/final.def $(NETLIST) --start $(LAYOUT_DIR)/04_spare.def \
	  --used $(ECO_LAYOUT)/08_eco.plan.rpt

# Picture of the used spares and the new wires
eco-picture: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/08_eco.plan.rpt
	python3 scripts/layout_picture.py $(ECO_LAYOUT)/final.def doc/eco_$(ECO_NAME).png --eco $(ECO_LAYOUT)/08_eco.plan.rpt

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# The release rules write the views of the changed database. The files that
# the rules above have built are marked old, so that the layout rules of the
# base do not rebuild them in the change's folder.
ECO_BUILT := 08_eco.odb 09_final.odb final.def final.v final.spef final_slow.spef final_fast.spef final.sdc \
             final.gds views/$(TOP).lef views/$(TOP)_slow.lib views/$(TOP)_fast.lib
ECO_HANDOFF_MAKE = $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_LAYOUT)/views HANDOFF_DIR=$(ECO_DIR)/handoff \
                   $(ECO_BUILT:%=-o $(ECO_LAYOUT)/%)

eco-handoff: eco-layout
	$(ECO_HANDOFF_MAKE) handoff

eco-handoff-readback: eco-handoff
	$(ECO_HANDOFF_MAKE) handoff-readback handoff-readback-test

# The abstract's outline and signal pins against the frozen pins and
# against the LEF of the base, which must fail once a pin is moved
eco-handoff-pins: eco-handoff
	$(ECO_HANDOFF_MAKE) handoff-pins
	python3 scripts/lef_compare.py $(VIEWS_DIR)/$(TOP).lef $(ECO_DIR)/handoff/$(TOP).lef
	sed -E '0,/^\s*RECT /s/^(\s*RECT\s+)([0-9.]+)/\1999.999/' $(ECO_DIR)/handoff/$(TOP).lef > $(ECO_DIR)/moved_pin.lef
	! python3 scripts/lef_compare.py $(VIEWS_DIR)/$(TOP).lef $(ECO_DIR)/moved_pin.lef > $(ECO_DIR)/moved_pin.txt
	tail -1 $(ECO_DIR)/moved_pin.txt

endif
