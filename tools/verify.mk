# ============================================================================
# verify.mk : four-state run and clock-gate activity
# ============================================================================

VERIFY_DIR     := $(BUILD)/verify
VERIFY_THREADS := 3

CELL_MODELS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: four-state four-state-netlist enable-activity

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------

FOUR_STATE_DIR ?= $(VERIFY_DIR)/four_state
FOUR_STATE_RTL   ?= $(RTL_FILES)
FOUR_STATE_BENCH ?= $(if $(filter 2B4C1001,$(IDCODE)),tb/four_state_tb.sv,$(FOUR_STATE_DIR)/four_state_tb.sv)
four_state_idcode = ^\s*localparam logic \[31:0\] IDCODE_VALUE\s*=\s*32'h$1;

# The locked bench reads the IDCODE of the 16-row products. Another
# product's copy differs in that one line.
$(FOUR_STATE_DIR)/four_state_tb.sv: tb/four_state_tb.sv
	mkdir -p $(@D)
	sed -E "s/^(\s*localparam logic \[31:0\] IDCODE_VALUE\s*=\s*32'h)[0-9A-Fa-f]+;/\1$(IDCODE);/" $< > $@
	[ "$$(grep -cE "$(call four_state_idcode,$(IDCODE))" $@)" = 1 ] \
	  || { echo "four-state bench: IDCODE_VALUE was not set to $(IDCODE) in $@"; rm -f $@; exit 1; }

four-state: $(FOUR_STATE_BENCH)
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(FOUR_STATE_RTL) $(MACRO_MODELS) tb/kit_cells.sv $(FOUR_STATE_BENCH) \
	  > $(FOUR_STATE_DIR)/files.f
	$(SIM) sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) -DFUNCTIONAL $(RTL_DEFINES) \
	  -f $(FOUR_STATE_DIR)/files.f --top four_state_tb > $(FOUR_STATE_DIR)/run.log 2>&1; \
	  status=$$?; grep -h "^NOTE\|^ERROR\|^FOUR-STATE" $(FOUR_STATE_DIR)/run.log; exit $$status

# The kit's cell models pass unknowns on where the RTL picks a branch, so the
# same bench also runs on the synthesized netlist.
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

four-state-netlist: $(FOUR_STATE_NETLIST) $(FOUR_STATE_BENCH)
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(FOUR_STATE_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(FOUR_STATE_BENCH) \
	  > $(FOUR_STATE_DIR)/netlist_files.f
	$(SIM) sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) -nospecify -DFUNCTIONAL \
	  -f $(FOUR_STATE_DIR)/netlist_files.f --top four_state_tb > $(FOUR_STATE_DIR)/netlist.log 2>&1; \
	  status=$$?; grep -h "^NOTE\|^ERROR\|^FOUR-STATE" $(FOUR_STATE_DIR)/netlist.log | head -40; exit $$status

# ----------------------------------------------------------------------------
# Clock-gate activity on the synthesized netlist
# ----------------------------------------------------------------------------

ACTIVITY_DIR     ?= $(VERIFY_DIR)/activity
ACTIVITY_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
ACTIVITY_BENCH   ?= $(PRODUCT_BENCH)
ACTIVITY_TESTS   := white workload

enable-activity: $(ACTIVITY_NETLIST)
	mkdir -p $(ACTIVITY_DIR)
	python3 scripts/enable_activity.py prepare $(ACTIVITY_NETLIST) \
	  --map $(ACTIVITY_DIR)/map.json --probe $(ACTIVITY_DIR)/enable_probe.sv
	printf '%s\n' $(ACTIVITY_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(ACTIVITY_BENCH) \
	  $(ACTIVITY_DIR)/enable_probe.sv > $(ACTIVITY_DIR)/files.f
	for test in $(ACTIVITY_TESTS); do \
	  /usr/bin/time -f "$$test: %e s" -o $(ACTIVITY_DIR)/$$test.time \
	    $(SIM) sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) -nospecify -DFUNCTIONAL \
	    -f $(ACTIVITY_DIR)/files.f --top $(BENCH_TOP) --top enable_probe \
	    +test=$$test +period_ns=8.33 +enable_trace=$(ACTIVITY_DIR)/$$test.trace \
	    > $(ACTIVITY_DIR)/$$test.log 2>&1; \
	  cat $(ACTIVITY_DIR)/$$test.time; \
	done
	python3 scripts/enable_activity.py report --map $(ACTIVITY_DIR)/map.json \
	  $(foreach test,$(ACTIVITY_TESTS),--run $(test) $(ACTIVITY_DIR)/$(test).trace $(ACTIVITY_DIR)/$(test).log) \
	  | tee $(ACTIVITY_DIR)/report.txt
