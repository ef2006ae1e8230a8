# =============================================================================
# eco.mk : functional ECO of release 1.1 on the release 1.0 database
# =============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_CONFIG  := signoff/$(TOP)_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-copy eco-synth eco-layout eco-signoff eco-ci eco-handoff eco-handoff-readback

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The frozen files are never edited. The patches are applied to a copy of
# the RTL, bench and model, which the ECO's own configuration names.
ECO_COPY_SOURCES := $(shell find rtl tb model -type f -not -name '*.pyc' 2>/dev/null) design.json
ECO_COPY := $(call stamp,$(ECO_DIR),copy,$(ECO_COPY_SOURCES) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_PATCHES))

$(ECO_SRC)/design.json: $(ECO_COPY)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --copy $(ECO_SRC)

eco-copy: $(ECO_SRC)/design.json

# Synthesis and the layout ECO follow the RTL patch alone, so that a bench
# or model patch does not lay the change out again.
ECO_RTL_STAMP := $(call stamp,$(ECO_DIR),rtl,$(RTL_FILES) rtl/files.f eco/rtl.patch scripts/eco_design.py,)

eco-synth: $(ECO_NETLIST)

include tools/eco.mk

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

ECO_KIT_LIBS := $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)

# Cones of the changed registers, taken from the patched netlist
$(ECO_DIR)/edits.txt: scripts/eco_cones.py $(SYNTH_DIR)/$(TOP).v $(ECO_NETLIST) $(LAYOUT_DIR)/final.v \
                      $(ECO_DIR)/differences/report.json
	python3 scripts/eco_cones.py --start $(SYNTH_DIR)/$(TOP).v --patched $(ECO_NETLIST) \
	  --layout-netlist $(LAYOUT_DIR)/final.v --differences $(ECO_DIR)/differences/report.json \
	  $(ECO_KIT_LIBS:%=--lib %) --out $@ --summary $(ECO_DIR)/cones.txt

# $(call eco_stage,SCRIPT,LOG,VARIABLES)
define eco_stage
	mkdir -p $(ECO_LAYOUT)
	LAYOUT_DIR=$(ECO_LAYOUT) NETLIST=$(ECO_NETLIST) $3 $(PNR_RUN) $1 > $2 2>&1 || { tail -40 $2; exit 1; }
endef

$(ECO_LAYOUT)/08_eco.odb: flow/functional_eco.tcl flow/corners.tcl $(ECO_DIR)/edits.txt $(LAYOUT_DIR)/09_final.odb
	$(call eco_stage,flow/functional_eco.tcl,$(ECO_LAYOUT)/08_eco.log,ECO_START_DB=$(LAYOUT_DIR)/09_final.odb ECO_EDITS=$(ECO_DIR)/edits.txt)
	cat $(ECO_LAYOUT)/08_eco.rpt

# The release 1.0 scripts finish the database and write its views.
$(ECO_LAYOUT)/09_final.odb: flow/finish.tcl $(ECO_LAYOUT)/08_eco.odb
	$(call eco_stage,flow/finish.tcl,$(ECO_LAYOUT)/09_final.log)
	cat $(ECO_LAYOUT)/09_final.timing.rpt

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final_slow.spef \
  $(ECO_LAYOUT)/final_fast.spef: $(ECO_LAYOUT)/09_final.odb

$(ECO_LAYOUT)/final.gds: flow/gds.py $(ECO_LAYOUT)/final.def
	klayout -b -r flow/gds.py -rd def_path=$(ECO_LAYOUT)/final.def -rd gds_path=$@ \
	  -rd top=$(TOP) -rd macros="$(MACROS)" > $(ECO_LAYOUT)/final.gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/final.gds.log; exit 1; }
	tail -1 $(ECO_LAYOUT)/final.gds.log

$(ECO_LAYOUT)/views/$(TOP).lef $(ECO_LAYOUT)/views/$(TOP)_slow.lib &: flow/views.tcl $(ECO_LAYOUT)/09_final.odb
	$(call eco_stage,flow/views.tcl,$(ECO_LAYOUT)/views_slow.log,VIEW_CORNER=slow)

$(ECO_LAYOUT)/views/$(TOP)_fast.lib: flow/views.tcl $(ECO_LAYOUT)/09_final.odb
	$(call eco_stage,flow/views.tcl,$(ECO_LAYOUT)/views_fast.log,VIEW_CORNER=fast)

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/views/$(TOP).lef $(ECO_LAYOUT)/views/$(TOP)_slow.lib \
            $(ECO_LAYOUT)/views/$(TOP)_fast.lib

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

ECO_FINAL := $(ECO_LAYOUT)/final.v
ECO_RTL   := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH := $(ECO_SRC)/tb/band_compressor_tb.sv

# The own checks run on the ECO's final netlist with the patched RTL and
# bench. Scan chains are those of the start database.
ECO_CHECK_VARIABLES = \
  SCAN_DIR=$(ECO_DIR)/scan/shift SCAN_NETLIST=$(ECO_FINAL) SCAN_CHAINS=$(LAYOUT_DIR)/04_stitch.chains \
  BIST_DIR=$(ECO_DIR)/bist BIST_NETLIST=$(ECO_FINAL) BIST_HEAD_DIR=$(ECO_DIR)/bist_plant BIST_RTL="$(ECO_RTL)" \
  FOUR_STATE_DIR=$(ECO_DIR)/verify/four_state FOUR_STATE_RTL="$(ECO_RTL)" FOUR_STATE_NETLIST=$(ECO_FINAL) \
  FOUR_STATE_BENCH=$(ECO_SRC)/tb/four_state_tb.sv \
  ACTIVITY_DIR=$(ECO_DIR)/verify/activity ACTIVITY_NETLIST=$(ECO_FINAL) ACTIVITY_BENCH=$(ECO_BENCH) \
  POWER_DIR=$(ECO_DIR)/power POWER_NETLIST=$(ECO_FINAL) POWER_BENCH=$(ECO_BENCH) \
  POWER_LAYOUT=$(ECO_LAYOUT)/final.def POWER_SPEF=$(ECO_LAYOUT)/final.spef OUTLINE_DEF=$(ECO_LAYOUT)/final.def

eco-signoff:
	$(MAKE) gds views
	$(MAKE) eco-layout
	status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check $(ECO_CHECK_VARIABLES) || { echo "own check failed on the ECO: $$check"; status=1; }; \
	done; \
	exit $$status

# What CI asks of the ECO's configuration on every landing
eco-ci: eco-copy
	python3 -m unittest discover -s $(ECO_SRC)/model
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_eco_ci

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# The release 1.0 rules write the views of the ECO's database. The files
# that the rules above have built are marked old, so that the layout rules
# of release 1.0 do not rebuild them in the ECO's folder.
ECO_BUILT := 08_eco.odb 09_final.odb final.def final.v final.spef final_slow.spef final_fast.spef final.gds \
             views/$(TOP).lef views/$(TOP)_slow.lib views/$(TOP)_fast.lib
ECO_HANDOFF_MAKE = $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_DIR)/handoff $(ECO_BUILT:%=-o $(ECO_LAYOUT)/%)

eco-handoff: eco-layout
	$(ECO_HANDOFF_MAKE) handoff

eco-handoff-readback: eco-handoff
	$(ECO_HANDOFF_MAKE) handoff-readback handoff-readback-test
