# ============================================================================
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH     := gatesyn
PNR       := laypnr
PNR_RUN    = $(PNR) -exit
SIM       := poppy
SIM_RUN    = $(SIM) sim --threads $(THREADS)
EQUIV     := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null; $(EQUIV) --version 2>/dev/null; $(PNR) -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synthesize.tcl
SYNTH_INPUTS  = $(RTL_FILES) rtl/files.f constraints/band_compressor.sdc $(SYNTH_SCRIPT) tools/tools.mk

$(SYNTH_DIR)/$(TOP).v: $(call stamp,$(SYNTH_DIR),synth,$(SYNTH_INPUTS),$(TOOL_VERSIONS) $(SYNTH_PARAMETERS) $(SYNTH_DEFINES) period $(SYNTH_CORE_PERIOD))
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	CORE_PERIOD_NS=$(SYNTH_CORE_PERIOD) SYNTH_DEFINES="$(SYNTH_DEFINES)" /usr/bin/time -f "%e s, %M kB" -o $(SYNTH_DIR)/time.txt \
	  $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) rtl/files.f $(SYNTH_PARAMETERS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	cp constraints/band_compressor.sdc $(SYNTH_DIR)/$(TOP).sdc
	grep -h "\\[FLOW-040\\]" $(SYNTH_DIR)/synth.log | tail -1
	cat $(SYNTH_DIR)/time.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses inputs reached through a link or lying in its own
# folder, so each job runs in the resolved folder with its inputs in in/.
# Scan outputs are taken off both sides, because the chains are stitched
# after synthesis.
EQUIV_LIBS   = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
EQUIV_WALL_S := 300

# Held inputs
EQUIV_CONSTANTS := {scan_en: 0}
equiv-placed: EQUIV_CONSTANTS := {scan_en: 0, test_mode: 0}

# Any x of the reference must be matched exactly by the netlist.
EQUIV_GOLDEN_X := free

# $(call equivalence,NETLIST,FOLDER[,RTL FOLDER,RTL FILES])
define equivalence
	rm -rf $2 && mkdir -p $2/in
	$(SYNTH) ref --top $(TOP) -I $(or $3,rtl) $(SYNTH_DEFINES:%=-D %) $(EQUIV_LIBS:%=--lib %) --remove-port scan_out \
	  -o $2/in/reference.v --findings $2/findings.txt $(or $4,$(RTL_FILES)) > $2/reference.log 2>&1 \
	  || { tail -20 $2/reference.log; exit 1; }
	sed -E -e 's/^(\s*)output(\s+\[[0-9]+:0\])?\s+scan_out\s*;/\1wire\2 scan_out;/' \
	  -e '/^module $(TOP)\s*\(/,/\);/{s/\bscan_out\s*,\s*//;t;s/,?\s*\bscan_out\b//}' $1 > $2/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $2/in/hints
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(TOP)" \
	  "verilog_design2_top: $(TOP)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $(EQUIV_GOLDEN_X)" \
	  "coarse_cells: true" \
	  "clock: [clk, vid_clk, tck]" \
	  "control_rule: off" \
	  "constants: $(EQUIV_CONSTANTS)" \
	  "hints: ['in/hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "log_file: detail.log" \
	  "report_json: report.json" > $2/job.yaml
	cd "$$(readlink -f $2)" && /usr/bin/time -f "%e s, %M kB" -o time.txt $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -hs "Verdict" detail.log | tail -1; cat time.txt; echo "equivalence exit $$status"; exit $$status
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four-state run of the bench, for the project's own checks.
# $(call four_state,TEST,LOG)
define four_state
	$(SIM_RUN) -DFUNCTIONAL --top $(BENCH_TOP) $(BENCH_SOURCES) +test=$1 +period_ns=8.33 > $2 2>&1
endef

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------

.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed on this machine" >&2; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Equivalence with the previous release
# ----------------------------------------------------------------------------

# Each unit whose file changed since the last release is synthesized alone
# from the working RTL and proved against that release's RTL of the unit,
# for any input, from any power-up state. A job over the whole block ran out
# of its budget, while a unit takes seconds. Units that no longer hold a
# register that the release held twice (PREVIOUS_RESET_UNITS) can match the
# release only from reset, so their jobs start with reset_n low for two
# clocks. PREVIOUS_PATCH may name changes made to the old RTL first, each
# with its reason in the patch.
PREVIOUS_RELEASE     := 8b4947f
PREVIOUS_PATCH       :=
PREVIOUS_RESET_UNITS := candidate_generator matcher prefix_coder
PREVIOUS_DIR      = $(SYNTH_DIR)/previous
PREVIOUS_UNITS    = $(filter-out %_pkg,$(basename $(notdir $(shell git diff --name-only $(PREVIOUS_RELEASE) -- 'rtl/*.sv'))))
PREVIOUS_RTL      = rtl
RTL_LIST          = $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f)

# $(call unit_equivalence,UNIT,FOLDER)
define unit_equivalence
	rm -rf $2 && mkdir -p $2/in
	$(SYNTH) --top $1 $(EQUIV_LIBS:%=--lib %) --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --same-polarity \
	  --stages $2/stages -o $2/in/netlist.v $(RTL_LIST:rtl/%=$(PREVIOUS_RTL)/%) > $2/synth.log 2>&1 \
	  || { tail -20 $2/synth.log; exit 1; }
	$(SYNTH) ref --top $1 -I $(PREVIOUS_DIR)/rtl $(EQUIV_LIBS:%=--lib %) -o $2/in/reference.v \
	  --findings $2/findings.txt $(RTL_LIST:%=$(PREVIOUS_DIR)/%) > $2/reference.log 2>&1 \
	  || { tail -20 $2/reference.log; exit 1; }
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $1" \
	  "verilog_design2_top: $1" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $(EQUIV_GOLDEN_X)" \
	  "coarse_cells: true" \
	  "clock: [clock]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "log_file: detail.log" \
	  "report_json: report.json" > $2/job.yaml
	$(if $(filter $1,$(PREVIOUS_RESET_UNITS)),printf '%s\n' "reset: {reset_n: 0}" "reset_cycles: 2" >> $2/job.yaml)
	cd "$$(readlink -f $2)" && /usr/bin/time -f "%e s" -o time.txt $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; printf '%-22s %s, %s\n' $1 "$$(grep -hs "Verdict" detail.log | tail -1 | sed -E 's/.*Verdict: ([A-Z-]+ \(exit [0-9]+\)).*/\1/')" \
	  "$$(tail -1 time.txt)"; exit $$status
endef

.PHONY: previous-rtl equiv-previous equiv-previous-test

previous-rtl:
	rm -rf $(PREVIOUS_DIR) && mkdir -p $(PREVIOUS_DIR)
	git archive $(PREVIOUS_RELEASE) rtl | tar -x -C $(PREVIOUS_DIR)
	$(if $(PREVIOUS_PATCH),patch -s -p1 -d $(PREVIOUS_DIR) < $(PREVIOUS_PATCH))

equiv-previous: previous-rtl
	test -n "$(PREVIOUS_UNITS)"
	failed=0; \
	for unit in $(PREVIOUS_UNITS); do \
	  $(MAKE) --no-print-directory equiv-previous-unit UNIT=$$unit || failed=$$((failed + 1)); \
	done; \
	echo "equivalence with release $(PREVIOUS_RELEASE): $(words $(PREVIOUS_UNITS)) units, $$failed not proved"; \
	[ $$failed -eq 0 ]

.PHONY: equiv-previous-unit
equiv-previous-unit:
	$(call unit_equivalence,$(UNIT),$(SYNTH_DIR)/equiv_previous/$(UNIT))

# The job must fail on an enable that misses a load: the candidate
# generator's stream-state gate without its previous-match-word term.
equiv-previous-test: previous-rtl
	rm -rf $(SYNTH_DIR)/equiv_previous_test && mkdir -p $(SYNTH_DIR)/equiv_previous_test
	cp -r rtl $(SYNTH_DIR)/equiv_previous_test/rtl
	sed -i "s/|| (p5_pixel \&\& (previous_match_word == p5_run));/|| 1'b0;/" \
	  $(SYNTH_DIR)/equiv_previous_test/rtl/candidate_generator.sv
	! grep -q "previous_match_word == p5_run" $(SYNTH_DIR)/equiv_previous_test/rtl/candidate_generator.sv
	if $(MAKE) --no-print-directory equiv-previous-unit UNIT=candidate_generator \
	     PREVIOUS_RTL=$(SYNTH_DIR)/equiv_previous_test/rtl SYNTH_DIR=$(SYNTH_DIR); then \
	  echo "equivalence passed an enable that misses a load"; exit 1; fi
	echo "equivalence test: fails as it should"

# ----------------------------------------------------------------------------
# Registers held twice
# ----------------------------------------------------------------------------

# Synthesis under the free register policy joins every register that holds
# the value of another from reset on, and its stage record names each
# joined register and its twin. Only the copies that the block plan keeps
# on purpose may be joined there.
TWINS_KEPT := g_matcher[1].u_matcher/working
TWINS_DIR   = $(SYNTH_DIR)/twins

# $(call register_twins,FOLDER,SOURCE FOLDER)
define register_twins
	rm -rf $1 && mkdir -p $1
	sed -e 's/^set_register_policy keep/set_register_policy free/' -e '/^set_keep_registers/d' \
	  -e '/^set_dont_touch/d' $(SYNTH_SCRIPT) > $1/free.tcl
	cd $2 && SYNTH_DEFINES="$(SYNTH_DEFINES)" $(SYNTH) $(abspath $1)/free.tcl $(abspath $1)/out rtl/files.f > $(abspath $1)/synth.log 2>&1 \
	  || { tail -20 $(abspath $1)/synth.log; exit 1; }
	awk -F'\t' '$$2 == "merged" && $$1 != "stage" { print $$1 " joins " $$6 }' $1/out/stages/ladder.txt > $1/joined.txt
	awk -v kept="$(TWINS_KEPT)" 'BEGIN { split(kept, names, " "); for (i in names) skip[names[i]] = 1 } \
	  !($$1 in skip)' $1/joined.txt > $1/unexpected.txt
	echo "registers joined: $$(wc -l < $1/joined.txt), kept on purpose: $(words $(TWINS_KEPT)), others: $$(wc -l < $1/unexpected.txt)"
	head -20 $1/unexpected.txt
	test ! -s $1/unexpected.txt
endef

.PHONY: register-twins register-twins-test

register-twins: $(SYNTH_SCRIPT) $(RTL_FILES)
	$(call register_twins,$(TWINS_DIR),.)

# Release 1.3 held eleven values twice, so the check must fail on its RTL.
register-twins-test:
	rm -rf $(TWINS_DIR)_test && mkdir -p $(TWINS_DIR)_test/source
	git archive 8b4947f rtl constraints | tar -x -C $(TWINS_DIR)_test/source
	if $(MAKE) --no-print-directory register-twins-run TWINS_RUN_DIR=$(TWINS_DIR)_test/run \
	     TWINS_SOURCE=$(TWINS_DIR)_test/source; then \
	  echo "the twin check passed the 1.3 RTL"; exit 1; fi
	echo "twin check test: fails as it should"

.PHONY: register-twins-run
register-twins-run:
	$(call register_twins,$(TWINS_RUN_DIR),$(TWINS_SOURCE))
