# ============================================================================
# power.mk : power runs, ratios and idle memory enables
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# GRADE sets the core period of the power runs and of the other own runs
# that time the core clock. The first grade keeps the plain folder names and
# every other grade adds its own, as the sign-off folders do.
GRADE        ?= $(firstword $(GRADES))
GRADE_PERIOD  = $(GRADE_PERIOD.$(GRADE))
grade_suffix  = $(if $(filter-out $(firstword $(GRADES)),$1),_$1)
GRADE_SUFFIX  = $(call grade_suffix,$(GRADE))

$(if $(GRADE_PERIOD),,$(error GRADE must be one of $(GRADES), not $(GRADE)))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

POWER_DIR     ?= $(BUILD)/power$(GRADE_SUFFIX)
POWER_THREADS := 4
POWER_TESTS   := workload white idle

# The placed design by default. For the routed design give its netlist, its
# DEF and its SPEF, for example POWER_SPEF=$(BUILD)/layout/final.spef.
POWER_NETLIST ?= $(PLACED_NETLIST)
POWER_LAYOUT  ?= $(PLACED_DEF)
POWER_SPEF    ?=
POWER_BENCH   ?= $(PRODUCT_BENCH)

# Specification limits
POWER_IDLE_LIMIT  := 0.15
POWER_WHITE_LIMIT := 0.40
POWER_GATED_SHARE := 0.90

.PHONY: power sram-idle power-synth power-table power-table-test

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

POWER_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_LIBS     := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(MACROS:%=$(KIT)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
POWER_LEFS     := $(POWER_PLATFORM)/lef/sg13g2_tech.lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(MACROS:%=$(KIT)/sg13g2_sram/lef/%.lef)
POWER_MODELS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(MACRO_MODELS)

# ----------------------------------------------------------------------------
# Activity of each run's window
# ----------------------------------------------------------------------------

# The simulator dumps from a given time to the end of the run, so each window
# is cut as the difference of a dump from its start and one from its end.
# The first run only finds the window.
POWER_ROOT  = $(abspath $(POWER_DIR))
POWER_CASES = $(wildcard tests/cases/*.hex)
POWER_SIM   = $(SIM) sim --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
                -nospecify -DFUNCTIONAL -f $(POWER_ROOT)/files.f --top $(BENCH_TOP) +period_ns=$(GRADE_PERIOD)
POWER_STAMP = $(call stamp,$(POWER_DIR),activity,$(POWER_CASES) $(POWER_BENCH),$(abspath $(POWER_NETLIST)) $(TOOL_VERSIONS) period $(GRADE_PERIOD))

$(POWER_DIR)/files.f: $(POWER_STAMP) $(POWER_NETLIST)
	printf '%s\n' $(abspath $(POWER_NETLIST) $(POWER_MODELS) $(POWER_BENCH)) > $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/files.f
	$(POWER_SIM) +test=$* > $(POWER_DIR)/$*.log 2>&1 || { tail -5 $(POWER_DIR)/$*.log; exit 1; }
	read start end < <(python3 scripts/power_ratios.py window $(POWER_DIR)/$*.log $*) \
	  && $(POWER_SIM) +test=$* --activity $(POWER_ROOT)/$*.start.saif --activity-from $$start \
	       > $(POWER_DIR)/$*.start.log 2>&1 \
	  && $(POWER_SIM) +test=$* --activity $(POWER_ROOT)/$*.end.saif --activity-from $$end \
	       > $(POWER_DIR)/$*.end.log 2>&1
	python3 scripts/power_ratios.py cut --label $* --log $(POWER_DIR)/$*.log \
	  --check-log $(POWER_DIR)/$*.start.log --check-log $(POWER_DIR)/$*.end.log \
	  --from-start $(POWER_DIR)/$*.start.saif --from-end $(POWER_DIR)/$*.end.saif --out $@
	rm -f $(POWER_DIR)/$*.start.saif $(POWER_DIR)/$*.end.saif

# ----------------------------------------------------------------------------
# Ratios and memory enables
# ----------------------------------------------------------------------------

power: $(POWER_TESTS:%=$(POWER_DIR)/%.saif) $(POWER_LAYOUT)
	CORE_PERIOD_NS=$(GRADE_PERIOD) python3 scripts/power_ratios.py report \
	  --netlist $(POWER_NETLIST) --layout $(POWER_LAYOUT) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --sdc constraints/$(TOP).sdc --rc $(POWER_PLATFORM)/setRC.tcl \
	  $(POWER_LEFS:%=--lef %) $(POWER_LIBS:%=--lib %) --threads $(POWER_THREADS) \
	  $(foreach test,$(POWER_TESTS),--run $(test) $(POWER_DIR)/$(test).saif) \
	  --full-load workload --limit idle $(POWER_IDLE_LIMIT) --limit white $(POWER_WHITE_LIMIT) \
	  --min-gated-share $(POWER_GATED_SHARE) --period-ns $(GRADE_PERIOD) --out $(POWER_DIR)/report \
	  | tee $(POWER_DIR)/report.txt

sram-idle: $(POWER_DIR)/idle.saif
	python3 scripts/sram_idle.py --netlist $(POWER_NETLIST) --activity $< | tee $(POWER_DIR)/sram_idle.txt

# ----------------------------------------------------------------------------
# Slow-corner table by part and load
# ----------------------------------------------------------------------------

# The activity comes from the rules above, run again with the table's own
# folder, so it is stamped alike and reused while the netlist is the same.
# This make brings the netlist up to date, and the inner one takes it as it
# stands, because make options such as -o do not pass to an inner make.
POWER_TABLE_DIR  ?= $(BUILD)/power_table$(GRADE_SUFFIX)
POWER_TABLE_LIBS := $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
POWER_TABLE_RUNS  = $(foreach test,$(POWER_TESTS),--run $(test) $(POWER_TABLE_DIR)/$(test).saif)

power-table: $(POWER_NETLIST) $(POWER_LAYOUT)
	$(MAKE) --no-print-directory POWER_DIR=$(POWER_TABLE_DIR) $(POWER_TESTS:%=$(POWER_TABLE_DIR)/%.saif) \
	  -o $(POWER_NETLIST)
	CORE_PERIOD_NS=$(GRADE_PERIOD) python3 scripts/power_table.py measure \
	  --netlist $(POWER_NETLIST) --layout $(POWER_LAYOUT) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF) --clock-tree-built) --sdc constraints/$(TOP).sdc \
	  --rc $(POWER_PLATFORM)/setRC.tcl $(POWER_LEFS:%=--lef %) $(POWER_TABLE_LIBS:%=--lib %) \
	  --threads $(POWER_THREADS) $(POWER_TABLE_RUNS) --out $(POWER_TABLE_DIR)/report
	python3 scripts/power_table.py table --netlist $(POWER_NETLIST) $(POWER_LEFS:%=--lef %) \
	  $(POWER_TABLE_LIBS:%=--lib %) $(POWER_TABLE_RUNS) --full-load workload \
	  --limit idle $(POWER_IDLE_LIMIT) --limit white $(POWER_WHITE_LIMIT) --period-ns $(GRADE_PERIOD) \
	  --out $(POWER_TABLE_DIR)/report | tee $(POWER_TABLE_DIR)/table.txt

# Each bad input must stop the table: a missing activity file, an instance
# power file with a cut line, and a log without the timer's power report.
POWER_TABLE_TEST = $(POWER_TABLE_DIR)/test

power-table-test:
	rm -rf $(POWER_TABLE_TEST) && mkdir -p $(POWER_TABLE_TEST)/cut $(POWER_TABLE_TEST)/report
	cp $(POWER_TABLE_DIR)/report/*.power $(POWER_TABLE_DIR)/report/openroad.log $(POWER_TABLE_TEST)/cut/
	sed -i '100s/ [^ ]*$$//' $(POWER_TABLE_TEST)/cut/idle.power
	cp $(POWER_TABLE_DIR)/report/*.power $(POWER_TABLE_TEST)/report/
	grep -v "^Total " $(POWER_TABLE_DIR)/report/openroad.log > $(POWER_TABLE_TEST)/report/openroad.log
	for case in missing cut report; do \
	  runs="$(POWER_TABLE_RUNS)"; out=$(POWER_TABLE_TEST)/$$case; \
	  if [ $$case = missing ]; then runs="$${runs/idle.saif/absent.saif}"; out=$(POWER_TABLE_DIR)/report; fi; \
	  if python3 scripts/power_table.py table --netlist $(POWER_NETLIST) $(POWER_LEFS:%=--lef %) \
	       $(POWER_TABLE_LIBS:%=--lib %) $$runs --out $$out > $(POWER_TABLE_TEST)/$$case.log 2>&1; then \
	    echo "power table passed the $$case case"; exit 1; fi; \
	  echo "$$case: $$(tail -1 $(POWER_TABLE_TEST)/$$case.log)"; \
	done

# ----------------------------------------------------------------------------
# Synthesis of a trial netlist
# ----------------------------------------------------------------------------

# A netlist of the working RTL in a folder of its own, so that a power change
# can be measured while the main synthesis is in use.
POWER_SYNTH_DIR   ?= $(POWER_DIR)/synth
POWER_SYNTH_FILES ?= rtl/files.f

power-synth:
	mkdir -p $(POWER_SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(POWER_SYNTH_DIR) $(POWER_SYNTH_FILES) $(SYNTH_PARAMETERS) \
	  > $(POWER_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(POWER_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "\\[FLOW-040\\]" $(POWER_SYNTH_DIR)/synth.log | tail -1
