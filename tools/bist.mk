# ============================================================================
# bist.mk : memory BIST runs with planted faults
# ============================================================================

BIST_DIR      ?= $(BUILD)/bist$(GRADE_SUFFIX)
BIST_NETLIST  ?= $(BUILD)/layout/final.v
BIST_THREADS  := 3
BIST_CELLS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
BIST_DESIGN    = --netlist $(abspath $(BIST_NETLIST)) --cells $(BIST_CELLS)

# Planted fault, held at 1 in the pattern's bits of one word. On the
# long-screen derivative it lies in the upper half of a history bank, which
# only a march over 1,024 words reaches.
ifeq ($(HISTORY_ROWS),32)
BIST_PLANT    ?= history_5
BIST_ADDRESS  ?= 1023
else
BIST_PLANT    ?= link_1
BIST_ADDRESS  ?= 200
endif
BIST_PATTERN  ?= 0x0400

.PHONY: bist-netlist bist-head-plant bist-history-plant

# ----------------------------------------------------------------------------
# Bench at the grade's core clock
# ----------------------------------------------------------------------------

# The bench runs clk at the first grade's period, so every other grade runs
# a copy that differs in that one line. The long-screen derivative has a
# bench of its own (BIST_SOURCE).
BIST_BENCH_DIR ?= $(BUILD)/bist_bench
BIST_BENCH      = $(if $(GRADE_SUFFIX),$(BIST_BENCH_DIR)/bist_netlist_tb$(GRADE_SUFFIX).sv,$(BIST_SOURCE))
bench_period    = ^\s*localparam real CLK_PERIOD\s*=\s*$(subst .,\.,$1);

# $(call bist_bench,FILE,PERIOD)
define bist_bench
	mkdir -p $(dir $1)
	sed -E 's/^(\s*localparam real CLK_PERIOD\s*=\s*)[0-9.]+;/\1$2;/' $(BIST_SOURCE) > $1
	[ "$$(grep -cE '$(call bench_period,$2)' $1)" = 1 ] \
	  || { echo "bist bench: CLK_PERIOD was not set to $2 ns in $1"; rm -f $1; exit 1; }
endef

# $(call bist_run,FOLDER,PREPARE OPTIONS,EXTRA TOPS)
define bist_run
	python3 scripts/bist_netlist.py prepare $(BIST_DESIGN) \
	  --macros $(MACRO_MODELS) --bench $(abspath $(BIST_BENCH)) --history-cell $(HISTORY_MACRO) \
	  --out $(abspath $1) $2
	/usr/bin/time -f "$(notdir $1) run: %e s, %M kB" -o $(abspath $1)/time.txt \
	  $(SIM) sim --threads $(BIST_THREADS) --build-threads $(BIST_THREADS) -nospecify -DFUNCTIONAL $(RTL_DEFINES) \
	  --timescale 1ns/1ps -f $(abspath $1)/files.f --top bist_netlist_tb $3 > $(abspath $1)/run.log 2>&1 \
	  || echo "simulator exit $$?"
	grep -h "^core ready\|^status\|^macro\|^BIST NETLIST\|rror" $1/run.log | head -30
	cat $1/time.txt
endef

# The cell models run without their specify blocks and the SRAM models in
# their functional branch, from unknown states. The netlist is read as it
# stands and is not a prerequisite, so that the run never starts a layout.
bist-netlist:
	test -f $(BIST_NETLIST) || { echo "bist netlist: no $(BIST_NETLIST)"; exit 1; }
	$(if $(GRADE_SUFFIX),$(call bist_bench,$(BIST_BENCH),$(GRADE_PERIOD)))
	grep -qE '$(call bench_period,$(GRADE_PERIOD))' $(BIST_BENCH) \
	  || { echo "bist netlist: $(BIST_BENCH) does not run clk at $(GRADE_PERIOD) ns"; exit 1; }
	echo "bist netlist: clk at $(GRADE_PERIOD) ns ($(BIST_BENCH))"
	$(call bist_run,$(BIST_DIR)/clean)
	$(call bist_run,$(BIST_DIR)/planted,--plant $(BIST_PLANT) --address $(BIST_ADDRESS) --pattern $(BIST_PATTERN),--top bist_plant)
	python3 scripts/bist_netlist.py judge --clean $(BIST_DIR)/clean/run.log \
	  --planted $(BIST_DIR)/planted/run.log --plant $(BIST_PLANT)

# ----------------------------------------------------------------------------
# Port A read fault of head bank 0 on the RTL
# ----------------------------------------------------------------------------

BIST_HEAD_DIR     ?= $(BUILD)/bist_plant
BIST_RTL          ?= $(RTL_FILES)
BIST_HEAD_PLANT   ?= head_0
BIST_HEAD_PATTERN ?= 0x0040

# Port A of a head macro is read only by its BIST collar, so a fault on that
# read data is the one way to show that the collar compares it. The bench
# drives top-level ports only, so it runs on the RTL, and BIST_RTL may name a
# patched copy.
bist-head-plant: BIST_DESIGN = --rtl $(abspath $(BIST_RTL)) --cells $(abspath tb/kit_cells.sv)
bist-head-plant: BIST_BENCH = $(BIST_SOURCE)
bist-head-plant:
	$(call bist_run,$(BIST_HEAD_DIR)/clean)
	$(call bist_run,$(BIST_HEAD_DIR)/planted,--plant $(BIST_HEAD_PLANT) --plant-kind port_a --pattern $(BIST_HEAD_PATTERN),--top bist_plant)
	python3 scripts/bist_netlist.py judge --name "BIST HEAD PLANT" --clean $(BIST_HEAD_DIR)/clean/run.log \
	  --planted $(BIST_HEAD_DIR)/planted/run.log --plant head_0

# ----------------------------------------------------------------------------
# Upper-half fault of a history bank on the RTL
# ----------------------------------------------------------------------------

# On the long-screen derivative a cell fault at an address above 511 of a
# history bank must fail that bank alone, so the march covers the words that
# the 16-row products never use.
BIST_HISTORY_DIR     ?= $(BUILD)/bist_history_plant
BIST_HISTORY_PLANT   ?= history_2
BIST_HISTORY_ADDRESS ?= 700

bist-history-plant: BIST_DESIGN = --rtl $(abspath $(BIST_RTL)) --cells $(abspath tb/kit_cells.sv)
bist-history-plant: BIST_BENCH = $(BIST_SOURCE)
bist-history-plant:
	$(call bist_run,$(BIST_HISTORY_DIR)/clean)
	$(call bist_run,$(BIST_HISTORY_DIR)/planted,--plant $(BIST_HISTORY_PLANT) --address $(BIST_HISTORY_ADDRESS) --pattern $(BIST_PATTERN),--top bist_plant)
	python3 scripts/bist_netlist.py judge --name "BIST HISTORY PLANT" --clean $(BIST_HISTORY_DIR)/clean/run.log \
	  --planted $(BIST_HISTORY_DIR)/planted/run.log --plant $(BIST_HISTORY_PLANT)
