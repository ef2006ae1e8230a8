# ============================================================================
# Makefile : build, check and sign off the band compressor
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

TOP       := band_compressor
THREADS   := 4
BUILD     := build
SYNTH_DIR := $(BUILD)/synth
BENCH_DIR := $(BUILD)/bench

# Products. The released block (band_compressor, release 1.5), the compact
# derivative (band_compressor_compact, block plan section 12) and the
# long-screen derivative (band_compressor_rows32, section 13) come from one
# RTL and one flow; PRODUCT selects the outline, pins and grid of
# flow/products/PRODUCT.tcl. Each derivative builds under a folder of its own
# (make compact-TARGET, make rows32-TARGET), beside the released layout under
# $(BUILD)/layout. The long-screen derivative has a 32-row history, so it
# has its own netlist, design file and bench.
PRODUCT         ?= band_compressor
export PRODUCT
COMPACT         := band_compressor_compact
COMPACT_BUILD   := $(BUILD)/compact
ROWS32          := band_compressor_rows32
ROWS32_BUILD    := $(BUILD)/rows32

# Pictures and other committed files of a product carry its suffix.
PRODUCT_SUFFIX  := $(if $(filter $(COMPACT),$(PRODUCT)),_compact,$(if $(filter $(ROWS32),$(PRODUCT)),_rows32))

# History rows of the product, given to every tool that reads the RTL
ifeq ($(PRODUCT),$(ROWS32))
HISTORY_ROWS    := 32
DESIGN_FILE     := designs/$(ROWS32).json
HISTORY_MACRO   := RM_IHPSG13_2P_1024x32_c2_bm_bist
else
HISTORY_ROWS    := 16
DESIGN_FILE     := design.json
HISTORY_MACRO   := RM_IHPSG13_2P_512x32_c2_bm_bist
endif
SYNTH_DEFINES   := $(if $(filter 32,$(HISTORY_ROWS)),BAND_HISTORY_ROWS=32)
RTL_DEFINES     := $(SYNTH_DEFINES:%=-D%)

# The long-screen derivative's own benches: the top-level bench, which also
# gives the power runs, and the BIST bench of the final netlist. Its
# four-state run uses a copy of the locked bench with its IDCODE.
ifeq ($(PRODUCT),$(ROWS32))
PRODUCT_BENCH   := tb/band_compressor_rows32_tb.sv
BIST_SOURCE     := tb/bist_netlist_rows32_tb.sv
IDCODE          := 0B4C2001
else
PRODUCT_BENCH   := tb/band_compressor_tb.sv
BIST_SOURCE     := tb/bist_netlist_tb.sv
IDCODE          := 2B4C1001
endif

# Speed grades. One RTL and one layout serve both grades of the released
# block: the flow closes the layout at the faster grade's core period, and
# each sign-off configuration times it at its own (Band compressor: block
# plan, speed grade section). The derivative has the 120 MHz grade only and
# is closed at its period. CORE_PERIOD_NS is the constraints' one variable;
# own timing runs set it per grade in their recipes.
GRADE_PERIOD.120   := 8.33
GRADE_PERIOD.130   := 7.69
ifeq ($(PRODUCT),$(COMPACT))
GRADES             := 120
GRADE_CONFIG.120   := signoff/$(COMPACT).toml
FLOW_CORE_PERIOD   := $(GRADE_PERIOD.120)
else ifeq ($(PRODUCT),$(ROWS32))
GRADES             := 120
GRADE_CONFIG.120   := signoff/$(ROWS32).toml
FLOW_CORE_PERIOD   := $(GRADE_PERIOD.120)
else
GRADES             := 120 130
GRADE_CONFIG.120   := signoff/band_compressor.toml
GRADE_CONFIG.130   := signoff/band_compressor_130.toml
FLOW_CORE_PERIOD   := $(GRADE_PERIOD.130)
endif
export CORE_PERIOD_NS := $(FLOW_CORE_PERIOD)

# One netlist serves every 16-row product and grade, and the long-screen
# derivative has its own. Both are synthesized at the faster grade's period.
SYNTH_CORE_PERIOD  := $(GRADE_PERIOD.130)

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# The derivatives
# ----------------------------------------------------------------------------

# make compact-TARGET makes TARGET for the compact derivative: its layout,
# checks and sign-off folders lie under $(COMPACT_BUILD), and it shares the
# synthesis. make rows32-TARGET does the same for the long-screen
# derivative under $(ROWS32_BUILD), with its synthesis there too.
compact-%:
	$(MAKE) PRODUCT=$(COMPACT) BUILD=$(COMPACT_BUILD) SYNTH_DIR=$(SYNTH_DIR) $*

rows32-%:
	$(MAKE) PRODUCT=$(ROWS32) BUILD=$(ROWS32_BUILD) $*

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := $(HISTORY_MACRO) RM_IHPSG13_2P_512x16_c2_bm_bist \
          RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

CELL_LIB_SLOW   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW := $(MACROS:%=$(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
MACRO_MODELS    := $(MACROS:%=$(KIT)/sg13g2_sram/verilog/%.v) \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_FILES := $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f 2>/dev/null)

design_field = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_FILE)')); print(' '.join(d$1))")

BENCH_TOP      := $(call design_field,['bench']['top'].split())
export BENCH_TOP
BENCH_FILES    := $(call design_field,['bench']['files'])
BENCH_TESTS    := $(patsubst +test=%,%,$(call design_field,['bench']['plusargs']))
BENCH_SOURCES   = $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,FOLDER,NAME,FILES,TEXT) names FOLDER/.NAME.md5, which is
# rewritten only when the content of FILES or TEXT changes. Checkouts are
# laid anew with fresh dates, so stages follow content and not file times.
stamp = $(shell mkdir -p $1 && sum=$$( { cat $3 2>/dev/null; echo '$(strip $4)'; } | md5sum | cut -c1-32 ) \
          && { [ "$$(cat $1/.$2.md5 2>/dev/null)" = "$$sum" ] || echo $$sum > $1/.$2.md5; } && echo $1/.$2.md5)

# The first grade's configuration serves the single runs.
CONFIG = $(GRADE_CONFIG.$(firstword $(GRADES)))

include tools/tools.mk
include tools/verify.mk
include tools/bist.mk
include signoff/scripts.mk
include tools/power.mk
-include flow/layout.mk
-include flow/backend.mk
-include flow/reports.mk
-include flow/handoff.mk
-include flow/grades.mk
-include flow/metal_eco.mk
-include tb/input_held.mk
-include tb/bist_request.mk

# Set by the layout flow where it names them otherwise.
PLACE_TARGET   ?= place
PLACED_DEF     ?= $(BUILD)/layout/placed.def
PLACED_NETLIST ?= $(BUILD)/layout/placed.v

.PHONY: ci rtl-lint model-test bench synth equiv equiv-placed early early-placed \
        signoff-design signoff-bench signoff-ci signoff signoff-product ci-product floorplan-rules clean

# ----------------------------------------------------------------------------
# RTL and model
# ----------------------------------------------------------------------------

rtl-lint:
	mkdir -p $(SYNTH_DIR)
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL $(RTL_DEFINES) --top-module $(TOP) \
	  $(RTL_FILES) $(MACRO_MODELS) tb/kit_cells.sv 2>&1 | grep -v "^%Warning.*sg13g2_sram" | tee $(SYNTH_DIR)/lint.log; \
	  ! grep -q "^%Error" $(SYNTH_DIR)/lint.log

model-test:
	python3 -m unittest discover -s model
	python3 model/cases.py --check

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

$(BENCH_DIR)/$(BENCH_TOP): $(call stamp,$(BENCH_DIR),build,$(BENCH_SOURCES) rtl/files.f $(DESIGN_FILE),$(shell verilator --version) $(RTL_DEFINES))
	verilator --binary --timing -j $(THREADS) -DFUNCTIONAL $(RTL_DEFINES) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/$(BENCH_TOP)
	failed=0; \
	for test in $(BENCH_TESTS); do \
	  timeout 120 $(BENCH_DIR)/$(BENCH_TOP) +test=$$test +period_ns=8.33 > $(BENCH_DIR)/$$test.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$test.log; then \
	    echo "pass $$test"; else echo "FAIL $$test"; tail -5 $(BENCH_DIR)/$$test.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "bench: $$failed failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

equiv: $(SYNTH_DIR)/equiv/report.json

$(SYNTH_DIR)/equiv/report.json: $(SYNTH_DIR)/$(TOP).v
	$(call equivalence,$<,$(SYNTH_DIR)/equiv)

equiv-placed: $(PLACED_NETLIST) $(SYNTH_DIR)/$(TOP).v
	$(call equivalence,$(PLACED_NETLIST),$(SYNTH_DIR)/equiv_placed)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early: $(SYNTH_DIR)/$(TOP).v
	signoff run $(CONFIG) -j $(THREADS) --early $< --out $(BUILD)/signoff_early

# Each grade's configuration judges the placed design's constraints and taps.
early-placed: $(PLACED_DEF)
	$(foreach grade,$(GRADES),signoff run $(GRADE_CONFIG.$(grade)) -j $(THREADS) --early $< \
	  --out $(BUILD)/signoff_early_placed$(call grade_suffix,$(grade)) && ) true

signoff-design:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design --out $(BUILD)/signoff_design

signoff-bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_bench

# What CI asks of the sign-off command on every landing
signoff-ci:
	signoff run $(GRADE_CONFIG.120) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	signoff run $(GRADE_CONFIG.130) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_ci_130

# The whole sign-off: each product's flow from the committed files to GDS
# and views, the command's full run at each of its grades on its layout,
# then the project's own checks on its final netlist and layout. The
# released block comes first and the derivative second; every failure is
# named with its product and grade.
FINAL_NETLIST = $(LAYOUT_DIR)/final.v
FINAL_DEF     = $(LAYOUT_DIR)/final.def
FINAL_SPEF    = $(LAYOUT_DIR)/final.spef
OWN_CHECKS    = four-state-netlist enable-activity scan-shift scan-shift-disturb-test bist-netlist \
                power sram-idle outline-check outline-check-test spare-report \
                gating-report clock-report pin-order pin-order-test region-density region-density-test

# Checks of the RTL alone, which the 16-row products share, run once, and
# those of the long-screen derivative's RTL once more with its history.
RTL_CHECKS        = four-state bist-head-plant bench-held bench-held-test bench-bist-request-test
ROWS32_RTL_CHECKS = four-state bist-head-plant bist-history-plant bench-bist-request-test

# Checks that time the core clock run once for each grade, into the grade's
# own folders, and the others run once a product.
OWN_GRADE_CHECKS = power gating-report clock-report bist-netlist
OWN_ONCE_CHECKS  = $(filter-out $(OWN_GRADE_CHECKS),$(OWN_CHECKS))
OWN_CHECK_FILES  = SCAN_NETLIST=$(FINAL_NETLIST) BIST_NETLIST=$(FINAL_NETLIST) \
                   FOUR_STATE_NETLIST=$(FINAL_NETLIST) ACTIVITY_NETLIST=$(FINAL_NETLIST) \
                   POWER_NETLIST=$(FINAL_NETLIST) POWER_LAYOUT=$(FINAL_DEF) POWER_SPEF=$(FINAL_SPEF) \
                   OUTLINE_DEF=$(FINAL_DEF) SPARE_DEF=$(FINAL_DEF) PIN_DEF=$(FINAL_DEF)
SIGNOFF_FAILED  ?= $(abspath $(BUILD))/signoff_failed.txt

# The command's runs stand on lines of their own, so that make -n prints
# them and does not start them. SIGNOFF_FLAGS=--record writes each run's
# figures to runs/signoff.csv.
signoff:
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) signoff-product SIGNOFF_FAILED=$(SIGNOFF_FAILED)
	$(MAKE) compact-signoff-product SIGNOFF_FAILED=$(SIGNOFF_FAILED)
	$(MAKE) rows32-signoff-product SIGNOFF_FAILED=$(SIGNOFF_FAILED)
	for check in $(RTL_CHECKS); do \
	  $(MAKE) $$check || echo "own check failed: $$check (RTL of the 16-row products)" >> $(SIGNOFF_FAILED); \
	done
	for check in $(ROWS32_RTL_CHECKS); do \
	  $(MAKE) rows32-$$check || echo "own check failed: $$check (RTL of $(ROWS32))" >> $(SIGNOFF_FAILED); \
	done
	failed=0; \
	if [ -s $(SIGNOFF_FAILED) ]; then cat $(SIGNOFF_FAILED); failed=$$(wc -l < $(SIGNOFF_FAILED)); fi; \
	echo "sign-off: $$failed failed"; \
	[ $$failed -eq 0 ]

# One product (PRODUCT) at each of its grades
signoff-product:
	$(MAKE) gds views
	$(foreach grade,$(GRADES),CORE_PERIOD_NS=$(GRADE_PERIOD.$(grade)) signoff run $(GRADE_CONFIG.$(grade)) \
	  -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full$(call grade_suffix,$(grade)) \
	  || echo "sign-off run failed: $(GRADE_CONFIG.$(grade)) ($(PRODUCT), grade $(grade))" >> $(SIGNOFF_FAILED); )
	$(foreach grade,$(GRADES),$(foreach check,$(OWN_GRADE_CHECKS), \
	  $(MAKE) $(check) GRADE=$(grade) CORE_PERIOD_NS=$(GRADE_PERIOD.$(grade)) $(OWN_CHECK_FILES) \
	  || echo "own check failed: $(check) ($(PRODUCT), grade $(grade))" >> $(SIGNOFF_FAILED); ))
	for check in $(OWN_ONCE_CHECKS); do \
	  $(MAKE) $$check $(OWN_CHECK_FILES) \
	  || echo "own check failed: $$check ($(PRODUCT), every grade)" >> $(SIGNOFF_FAILED); \
	done

floorplan-rules: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

ci: model-test grade-designs-check signoff-ci bench-held-test bench-bist-request-test
	$(MAKE) $(PLACE_TARGET)
	$(MAKE) equiv-placed early-placed floorplan-rules floorplan-check-test spare-report spare-report-test register-twins
	$(MAKE) compact-ci-product
	$(MAKE) rows32-ci-product
	$(MAKE) rows32-bench-bist-request-test

# What CI asks of each derivative: its configuration's lock, design and bench
# checks, its flow through placement with the early sign-off on the placed
# design, the placed netlist's equivalence with the RTL, and the floorplan
# rules, pin comparison and region densities with its own figures.
ci-product:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff_ci
	$(MAKE) $(PLACE_TARGET)
	$(MAKE) equiv-placed early-placed floorplan-rules floorplan-check-test pin-order pin-order-test region-density region-density-test

clean:
	rm -rf $(SYNTH_DIR) $(BENCH_DIR) $(BUILD)/signoff_*
