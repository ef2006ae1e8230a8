# =============================================================================
# metal_eco.mk : release 1.4.1, a metal-only change of release 1.4
# =============================================================================

ECO_DIR     := $(BUILD)/eco_metal
ECO_SRC     := $(ECO_DIR)/src
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_CONFIG  := signoff/$(TOP)_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_FINAL   := $(ECO_LAYOUT)/final.v
ECO_CHAINS  := $(ECO_LAYOUT)/final.chains

.PHONY: eco-copy eco-synth eco-points eco-plan eco-layout eco-signoff eco-ci eco-bench \
        eco-handoff eco-handoff-readback eco-handoff-pins eco-spare-report eco-picture

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The frozen files are never edited. The patches are applied to a copy of
# the RTL, bench, model and cases, which the ECO's own configuration names.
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

# Synthesis follows the RTL patch alone, so that a bench or model patch does
# not lay the change out again.
ECO_RTL_STAMP := $(call stamp,$(ECO_DIR),rtl,$(RTL_FILES) rtl/files.f eco/rtl.patch scripts/eco_design.py,)

eco-synth: $(ECO_NETLIST)

include tools/metal_eco.mk

# -----------------------------------------------------------------------------
# Points of difference and the layout change
# -----------------------------------------------------------------------------

# Base nets that carry each changed point's inputs, found by simulation of
# both netlists from shared register and port values
ECO_POINTS := u_jtag_tap.data_shift[20]$$_DFFE_PP0P_/D u_jtag_tap.data_shift[28]$$_DFFE_PP0P_/D \
              u_jtag_tap.data_shift[29]$$_DFFE_PP0P_/D u_input_stage.framing_load_gate.gate_cell/GATE \
              u_input_stage.status_input_held$$_DFF_PP0_/D \
              u_jtag_tap.g_flag_sync[5].u_sync.first_stage$$_DFF_PP0_/D \
              u_jtag_tap.g_flag_sync[5].u_sync.second_stage$$_DFF_PP0_/D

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

ECO_START_VARIABLES = ECO_START_DB=$(LAYOUT_DIR)/09_final.odb ECO_CHAINS=$(LAYOUT_DIR)/04_stitch.chains

# The plan: spares chosen, nets cut and joined, and the slack of each
# changed point on the base and with estimated wires, without routing
$(ECO_LAYOUT)/08_eco_plan.plan.rpt: flow/metal_eco.tcl flow/corners.tcl $(LAYOUT_DIR)/09_final.odb $(ECO_DIR)/points.json
	$(call eco_stage,flow/metal_eco.tcl,$(ECO_LAYOUT)/08_eco_plan.log,$(ECO_START_VARIABLES) ECO_PLAN_ONLY=1)

eco-plan: $(ECO_LAYOUT)/08_eco_plan.plan.rpt
	cat $<

$(ECO_LAYOUT)/08_eco.odb: flow/metal_eco.tcl flow/corners.tcl $(LAYOUT_DIR)/09_final.odb $(ECO_DIR)/points.json
	$(call eco_stage,flow/metal_eco.tcl,$(ECO_LAYOUT)/08_eco.log,$(ECO_START_VARIABLES))
	cat $(ECO_LAYOUT)/08_eco.rpt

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

# Each chain's length is read from the ECO's netlist.
$(ECO_CHAINS): scripts/scan_chains.py $(ECO_FINAL)
	python3 scripts/scan_chains.py --netlist $(ECO_FINAL) --out $@

# Slack through every point of the change after routing, one session for
# each corner and mode
ECO_PATH_POINTS := u_input_stage.framing_load_gate.gate_cell/GATE u_input_stage.status_input_held\$$_DFF_PP0_/D \
                   u_jtag_tap.g_flag_sync\[5\].u_sync.first_stage\$$_DFF_PP0_/D \
                   u_jtag_tap.g_flag_sync\[5\].u_sync.second_stage\$$_DFF_PP0_/D \
                   u_jtag_tap.data_shift\[20\]\$$_DFFE_PP0P_/D u_jtag_tap.data_shift\[28\]\$$_DFFE_PP0P_/D \
                   u_jtag_tap.data_shift\[29\]\$$_DFFE_PP0P_/D u_memory_bist.g_collar\[6\].u_collar.address\[3\]\$$_DFFE_PP_/SCD \
                   u_input_stage.status_input_held\$$_DFF_PP0_/SCD
ECO_PATH_RUNS   := func_slow func_fast shift_slow shift_fast
ECO_PATH_SDC_func  := constraints/$(TOP).sdc
ECO_PATH_SDC_shift := constraints/shift.sdc

$(ECO_LAYOUT)/paths/%.txt: flow/eco_paths.tcl $(ECO_LAYOUT)/09_final.odb
	mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_LAYOUT) PATHS_CORNER=$(lastword $(subst _, ,$*)) PATHS_REPORT=$@ \
	  PATHS_SDC="$(ECO_PATH_SDC_$(firstword $(subst _, ,$*)))" PATHS_POINTS='$(ECO_PATH_POINTS)' \
	  $(PNR_RUN) flow/eco_paths.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

.PHONY: eco-paths
eco-paths: $(ECO_PATH_RUNS:%=$(ECO_LAYOUT)/paths/%.txt)
	@for run in $(ECO_PATH_RUNS); do echo "== $$run"; cat $(ECO_LAYOUT)/paths/$$run.txt; done

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/views/$(TOP).lef $(ECO_LAYOUT)/views/$(TOP)_slow.lib \
            $(ECO_LAYOUT)/views/$(TOP)_fast.lib $(ECO_CHAINS)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

ECO_RTL   := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH := $(ECO_SRC)/tb/band_compressor_tb.sv

# The own checks run on the ECO's final netlist with the patched RTL and
# bench. The layout reports read the ECO's database.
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
	$(MAKE) gds views
	$(MAKE) eco-layout
	status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) $$check $(ECO_CHECK_VARIABLES) || { echo "own check failed on the ECO: $$check"; status=1; }; \
	done; \
	exit $$status

# Used spares connected, and the free ones tied in their groups
eco-spare-report: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/08_eco.plan.rpt
	python3 scripts/spare_report.py $(ECO_LAYOUT)/final.def $(NETLIST) --start $(LAYOUT_DIR)/04_spare.def \
	  --used $(ECO_LAYOUT)/08_eco.plan.rpt

# Picture of the used spares and the new wires
eco-picture: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/08_eco.plan.rpt
	python3 scripts/layout_picture.py $(ECO_LAYOUT)/final.def doc/eco_1_4_1.png --eco $(ECO_LAYOUT)/08_eco.plan.rpt

# What CI asks of the ECO's configuration on every landing
eco-ci: eco-copy
	python3 -m unittest discover -s $(ECO_SRC)/model
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_eco_ci

# -----------------------------------------------------------------------------
# Variants of the change
# -----------------------------------------------------------------------------

# Each patch of eco/variants/ changes one thing of bit 20 in the patched
# copy: the gate enable not widened, no clear, a held configuration word
# setting the bit, a reset value of 1, a clear by the BIST flush, the bit in
# position 21, and a clear one cycle late. The runs that hold the bit 20
# cases must fail on each, except on the variants listed as surviving
# (design review DR-76), which run all twelve runs and must pass them, so
# that the listing stays true.
ECO_VARIANTS          := $(basename $(notdir $(sort $(wildcard eco/variants/*.patch))))
ECO_VARIANTS_LISTED   := late_clear
ECO_VARIANT_DIR        = $(ECO_DIR)/variants
ECO_VARIANT_SOURCES    = $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)

.PHONY: eco-variants
eco-variants: $(ECO_VARIANTS:%=$(ECO_VARIANT_DIR)/%.result)
	@cat $^; failed=$$(grep -c "^FAIL" $^ | awk -F: '{n += $$NF} END {print n}'); \
	echo "eco variants: $$failed of $(words $(ECO_VARIANTS)) not as expected"; [ $$failed -eq 0 ]

ECO_VARIANT_LISTING = $(call stamp,$(ECO_VARIANT_DIR),listing,,$(ECO_VARIANTS_LISTED) $(ECO_NEW_TESTS))

$(ECO_VARIANT_DIR)/%.result: eco/variants/%.patch $(ECO_SRC)/design.json $(ECO_VARIANT_LISTING)
	rm -rf $(ECO_VARIANT_DIR)/$* && mkdir -p $(ECO_VARIANT_DIR)/$*
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_VARIANT_DIR)/$*/
	patch -p1 --no-backup-if-mismatch -d $(ECO_VARIANT_DIR)/$* < $< > /dev/null
	cd $(ECO_VARIANT_DIR)/$* && verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir obj -o ../bench $(ECO_VARIANT_SOURCES) > build.log 2>&1 \
	  || { tail -30 build.log; exit 1; }
	cd $(ECO_VARIANT_DIR)/$* && \
	if echo " $(ECO_VARIANTS_LISTED) " | grep -q " $* "; then runs="$(BENCH_TESTS)"; else runs="$(ECO_NEW_TESTS)"; fi; \
	failing=""; for test in $$runs; do \
	  timeout 120 ./bench +test=$$test +period_ns=8.33 > $$test.log 2>&1; \
	  if [ "$$(grep -v '^- ' $$test.log | tail -1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$test.log; then \
	    failing="$$failing $$test"; fi; \
	done; \
	if echo " $(ECO_VARIANTS_LISTED) " | grep -q " $* "; then \
	  if [ -z "$$failing" ]; then echo "pass $*: survives every run, as listed" > ../$*.result; \
	  else echo "FAIL $*: listed as surviving, caught by$$failing" > ../$*.result; fi; \
	else \
	  if [ -n "$$failing" ]; then echo "pass $*: caught by$$failing" > ../$*.result; \
	  else echo "FAIL $*: survives$$runs" > ../$*.result; fi; \
	fi

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# The release rules write the views of the ECO's database. The files that
# the rules above have built are marked old, so that the layout rules of the
# base do not rebuild them in the ECO's folder.
ECO_BUILT := 08_eco.odb 09_final.odb final.def final.v final.spef final_slow.spef final_fast.spef final.sdc \
             final.gds views/$(TOP).lef views/$(TOP)_slow.lib views/$(TOP)_fast.lib
ECO_HANDOFF_MAKE = $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_LAYOUT)/views HANDOFF_DIR=$(ECO_DIR)/handoff \
                   $(ECO_BUILT:%=-o $(ECO_LAYOUT)/%)

eco-handoff: eco-layout
	$(ECO_HANDOFF_MAKE) handoff

eco-handoff-readback: eco-handoff
	$(ECO_HANDOFF_MAKE) handoff-readback handoff-readback-test

# The abstract's outline and signal pins against 1.0's frozen pins and
# against the LEF of the base, which must fail once a pin is moved
eco-handoff-pins: eco-handoff
	$(ECO_HANDOFF_MAKE) handoff-pins
	python3 scripts/lef_compare.py $(VIEWS_DIR)/$(TOP).lef $(ECO_DIR)/handoff/$(TOP).lef
	sed -E '0,/^\s*RECT /s/^(\s*RECT\s+)([0-9.]+)/\1999.999/' $(ECO_DIR)/handoff/$(TOP).lef > $(ECO_DIR)/moved_pin.lef
	! python3 scripts/lef_compare.py $(VIEWS_DIR)/$(TOP).lef $(ECO_DIR)/moved_pin.lef > $(ECO_DIR)/moved_pin.txt
	tail -1 $(ECO_DIR)/moved_pin.txt
