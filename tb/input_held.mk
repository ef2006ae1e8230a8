# ============================================================================
# input_held.mk : STATUS bit 20 testbench and its fault check
# ============================================================================

HELD_TOP     := input_held_tb
HELD_DIR     := $(BUILD)/bench_held
HELD_FAULT   := tests/faults/late_clear.patch
HELD_BENCH   := tb/kit_cells.sv tb/input_held_tb.sv
HELD_OPTIONS := --binary --timing -j $(THREADS) -DFUNCTIONAL $(RTL_DEFINES) -Wno-fatal -Wno-lint -Wno-style \
                --top-module $(HELD_TOP)

.PHONY: bench-held bench-held-test

# $(call held_run,FOLDER) runs the bench built in FOLDER into FOLDER/run.log
define held_run
	/usr/bin/time -f "$(HELD_TOP) run: %e s" -o $1/time.txt timeout 120 $1/$(HELD_TOP) > $1/run.log 2>&1 || true
	cat $1/time.txt
	grep "^NOTE\|^ERROR" $1/run.log || true
endef

held_passed = [ "$$(grep -v '^- ' $1/run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $1/run.log

# ----------------------------------------------------------------------------
# Bench on the RTL
# ----------------------------------------------------------------------------

$(HELD_DIR)/$(HELD_TOP): $(call stamp,$(HELD_DIR),build,$(RTL_FILES) $(MACRO_MODELS) $(HELD_BENCH) rtl/files.f,$(shell verilator --version) $(RTL_DEFINES))
	verilator $(HELD_OPTIONS) -Mdir $(HELD_DIR)/obj -o ../$(HELD_TOP) \
	  $(RTL_FILES) $(MACRO_MODELS) $(HELD_BENCH) > $(HELD_DIR)/build.log 2>&1 \
	  || { tail -30 $(HELD_DIR)/build.log; exit 1; }

bench-held: $(HELD_DIR)/$(HELD_TOP)
	$(call held_run,$(HELD_DIR))
	if $(call held_passed,$(HELD_DIR)); then echo "bench-held: pass"; \
	else echo "bench-held: FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Late clear of the flag
# ----------------------------------------------------------------------------

# The bench must fail on a bit 20 check, so a failure for any other reason
# does not count.
HELD_FAULT_DIR := $(HELD_DIR)/late_clear

bench-held-test: bench-held
	rm -rf $(HELD_FAULT_DIR) && mkdir -p $(HELD_FAULT_DIR)
	cp -r rtl $(HELD_FAULT_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(HELD_FAULT_DIR) < $(HELD_FAULT) > /dev/null
	verilator $(HELD_OPTIONS) -Mdir $(HELD_FAULT_DIR)/obj -o ../$(HELD_TOP) \
	  $(RTL_FILES:%=$(HELD_FAULT_DIR)/%) $(MACRO_MODELS) $(HELD_BENCH) > $(HELD_FAULT_DIR)/build.log 2>&1 \
	  || { tail -30 $(HELD_FAULT_DIR)/build.log; exit 1; }
	$(call held_run,$(HELD_FAULT_DIR))
	if $(call held_passed,$(HELD_FAULT_DIR)); then \
	  echo "bench-held-test: FAIL, the bench passes with the late clear"; exit 1; fi
	if ! grep -q "^ERROR.*INPUT_HELD reads" $(HELD_FAULT_DIR)/run.log; then \
	  echo "bench-held-test: FAIL, the bench fails with the late clear on no bit 20 check"; exit 1; fi
	echo "bench-held-test: the bench fails with the late clear, as it should"
