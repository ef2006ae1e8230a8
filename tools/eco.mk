# ============================================================================
# eco.mk : synthesis and netlist comparison of the patched RTL
# ============================================================================

# The patched copy is synthesized with the script and settings of release
# 1.0, so that its netlist differs from the start only where the RTL does.
$(ECO_DIR)/synth/$(TOP).v: $(ECO_RTL_STAMP) $(SYNTH_SCRIPT) | $(ECO_SRC)/design.json
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) $(@D) $(ECO_SRC)/rtl/files.f $(SYNTH_PARAMETERS) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	grep -h "\\[FLOW-040\\]" $(@D)/synth.log | tail -1

# The start and patched netlists are compared register by register. Exit 1
# (a difference) is the expected result, and the report lists every point
# that differs.
$(ECO_DIR)/differences/report.json: $(SYNTH_DIR)/$(TOP).v $(ECO_DIR)/synth/$(TOP).v
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(SYNTH_DIR)/$(TOP).v $(@D)/in/start.v
	cp $(ECO_DIR)/synth/$(TOP).v $(@D)/in/patched.v
	cd "$$(readlink -f $(@D))" && $(EQUIV) in/start.v in/patched.v --top $(TOP) $(EQUIV_LIBS:%=--lib %) \
	  --paired --clock clk --clock vid_clk --clock tck --report report.json --log detail.log \
	  --threads $(THREADS) --wall $(EQUIV_WALL_S) > compare.log 2>&1; \
	  status=$$?; grep -h "EQUIVALENT\|points that differ" compare.log; \
	  [ $$status -eq 1 ] || { echo "netlist comparison: exit $$status, where 1 (a difference) is expected"; rm -f report.json; exit 1; }
