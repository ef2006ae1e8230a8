# ============================================================================
# metal_eco.mk : synthesis, comparison and netlist runs of a change
# ============================================================================

# The patched copy is synthesized with the script and settings of the base
# release, so that its netlist differs from the base only where the RTL does.
$(ECO_NETLIST): $(ECO_RTL_STAMP) $(SYNTH_SCRIPT) | $(ECO_SRC)/design.json
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) $(@D) $(ECO_SRC)/rtl/files.f $(SYNTH_PARAMETERS) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	cp constraints/band_compressor.sdc $(@D)/$(TOP).sdc
	grep -h "\\[FLOW-040\\]" $(@D)/synth.log | tail -1

# The base and patched netlists are compared register by register, with
# scan_en and test_mode held low. The new registers have no partner, so the
# job ends without a verdict (exit 2), or with a difference (exit 1); the
# report must then list the points that differ and the unpaired registers.
$(ECO_DIR)/differences/report.json: $(SYNTH_DIR)/$(TOP).v $(ECO_NETLIST)
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(SYNTH_DIR)/$(TOP).v $(@D)/in/base.v
	cp $(ECO_NETLIST) $(@D)/in/patched.v
	cd "$$(readlink -f $(@D))" && $(EQUIV) in/base.v in/patched.v --top $(TOP) $(EQUIV_LIBS:%=--lib %) \
	  --paired --clock clk --clock vid_clk --clock tck --const scan_en=0 --const test_mode=0 \
	  --report report.json --log detail.log --threads $(THREADS) --wall $(EQUIV_WALL_S) > compare.log 2>&1; \
	  status=$$?; grep -h "points that differ\|without partner" compare.log; \
	  [ $$status -eq 1 ] || [ $$status -eq 2 ] || { echo "netlist comparison: exit $$status"; rm -f report.json; exit 1; }
	python3 -c "import json, sys; d = json.load(open('$@'))['diagnosis']; \
	  sys.exit(0 if d['failing'] or d['unmatched'] else 'netlist comparison: no point listed')"

# The patched bench's runs that hold the change's cases (ECO_TESTS), on the
# changed final netlist with the kit's cell models and no delays
ECO_NETLIST_DIR = $(ECO_DIR)/bench_netlist

.PHONY: eco-bench-netlist
eco-bench-netlist: $(ECO_FINAL) | $(ECO_SRC)/design.json
	mkdir -p $(ECO_NETLIST_DIR)
	printf '%s\n' $(ECO_FINAL) $(CELL_MODELS) $(MACRO_MODELS) $(ECO_BENCH) > $(ECO_NETLIST_DIR)/files.f
	failed=0; \
	for test in $(ECO_TESTS); do \
	  $(SIM) sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) -nospecify -DFUNCTIONAL \
	    -f $(ECO_NETLIST_DIR)/files.f --top $(BENCH_TOP) +test=$$test +period_ns=8.33 \
	    > $(ECO_NETLIST_DIR)/$$test.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(ECO_NETLIST_DIR)/$$test.log | tail -1)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" $(ECO_NETLIST_DIR)/$$test.log; then echo "pass $$test (netlist)"; \
	  else echo "FAIL $$test (netlist)"; tail -5 $(ECO_NETLIST_DIR)/$$test.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "eco bench netlist: $$failed failed"; [ $$failed -eq 0 ]
