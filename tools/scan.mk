# ============================================================================
# scan.mk : scan shift run on the placed netlist
# ============================================================================

SCAN_DIR      ?= $(BUILD)/scan/shift
SCAN_NETLIST  ?= $(PLACED_NETLIST)
SCAN_CHAINS   ?= $(LAYOUT_DIR)/04_stitch.chains
SCAN_THREADS  := 4
SCAN_DISTURB  ?= sync
SCAN_CELLS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: scan-shift scan-shift-disturb-test

# The cell models run without their specify blocks, from unknown states.
# SCAN_DISTURB=sync disturbs the TAP synchronizers' first stages, which the
# hold exception of the shift constraints leaves unchecked, and the run
# fails when scan_out, tdo or the TAP state then differ.
scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(abspath $(SCAN_NETLIST)) --chains $(SCAN_CHAINS) \
	  --cells $(SCAN_CELLS) --macros $(MACRO_MODELS) --bench $(abspath tb/scan_shift_tb.sv) \
	  --out $(abspath $(SCAN_DIR))
	/usr/bin/time -f "scan shift: %e s, %M kB" -o $(abspath $(SCAN_DIR))/time.txt \
	  $(SIM) sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify \
	  -f $(abspath $(SCAN_DIR))/files.f --top scan_shift_tb +disturb=$(SCAN_DISTURB) \
	  > $(abspath $(SCAN_DIR))/run.log 2>&1; \
	  status=$$?; grep -h "^scan chain\|^SCAN SHIFT\|^SYNC DISTURB\|rror" $(SCAN_DIR)/run.log | head -20; \
	  cat $(SCAN_DIR)/time.txt; grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/run.log \
	  && grep -q "^SYNC DISTURB PASS" $(SCAN_DIR)/run.log && exit $$status; exit 1

# The synchronizer check must fail when an observed flop is disturbed in
# place of the first stages: the last flop of chain 0, then the tdo flop.
scan-shift-disturb-test: $(SCAN_NETLIST)
	for group in scan tdo; do \
	  rm -f $(SCAN_DIR)_$$group/run.log; \
	  $(MAKE) --no-print-directory scan-shift SCAN_DISTURB=$$group SCAN_DIR=$(SCAN_DIR)_$$group \
	    SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) > /dev/null 2>&1 \
	    && { echo "disturbed $$group flop: run passed"; exit 1; }; \
	  grep -q "^SYNC DISTURB FAIL" $(SCAN_DIR)_$$group/run.log \
	    || { echo "disturbed $$group flop: no result"; exit 1; }; \
	  grep -h "^SCAN SHIFT\|^SYNC DISTURB" $(SCAN_DIR)_$$group/run.log; \
	done; \
	echo "scan-shift-disturb-test: the check fails on both observed flops"
