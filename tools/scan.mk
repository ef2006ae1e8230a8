# ============================================================================
# scan.mk : scan shift run on the placed netlist
# ============================================================================

SCAN_DIR      ?= $(BUILD)/scan/shift
SCAN_NETLIST  ?= $(PLACED_NETLIST)
SCAN_CHAINS   ?= $(LAYOUT_DIR)/04_stitch.chains
SCAN_THREADS  := 4
SCAN_CELLS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: scan-shift

# The cell models run without their specify blocks, from unknown states.
scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(abspath $(SCAN_NETLIST)) --chains $(SCAN_CHAINS) \
	  --cells $(SCAN_CELLS) --macros $(MACRO_MODELS) --bench $(abspath tb/scan_shift_tb.sv) \
	  --out $(abspath $(SCAN_DIR))
	/usr/bin/time -f "scan shift: %e s, %M kB" -o $(abspath $(SCAN_DIR))/time.txt \
	  $(SIM) sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify \
	  -f $(abspath $(SCAN_DIR))/files.f --top scan_shift_tb > $(abspath $(SCAN_DIR))/run.log 2>&1; \
	  status=$$?; grep -h "^scan chain\|^SCAN SHIFT\|rror" $(SCAN_DIR)/run.log | head -20; \
	  cat $(SCAN_DIR)/time.txt; grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/run.log && exit $$status; exit 1
