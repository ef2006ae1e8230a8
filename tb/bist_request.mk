# ============================================================================
# bist_request.mk : BIST request testbench and its fault checks
# ============================================================================

REQUEST_TOP     := bist_request_tb
REQUEST_DIR     := $(BUILD)/bench_bist_request
REQUEST_BENCH   := tb/kit_cells.sv tb/bist_request_tb.sv
REQUEST_CASE    := tests/cases/bist_take.in.hex tests/cases/bist_take.out.hex
REQUEST_OPTIONS := --binary --timing -j $(THREADS) -DFUNCTIONAL $(RTL_DEFINES) -Wno-fatal -Wno-lint -Wno-style \
                   --top-module $(REQUEST_TOP)

# Each fault and the check that must catch it
REQUEST_FAULTS        := bist_take_after_word bist_armed_through_run
REQUEST_CHECK.bist_take_after_word   := ^ERROR word taken at E-1: output word
REQUEST_CHECK.bist_armed_through_run := ^ERROR request low .*: no second run

.PHONY: bench-bist-request bench-bist-request-test

# $(call request_run,FOLDER) runs the bench built in FOLDER into FOLDER/run.log
define request_run
	/usr/bin/time -f "$(REQUEST_TOP) run: %e s" -o $1/time.txt timeout 120 $1/$(REQUEST_TOP) > $1/run.log 2>&1 || true
	cat $1/time.txt
	grep "^NOTE\|^ERROR" $1/run.log || true
endef

request_passed = [ "$$(grep -v '^- ' $1/run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $1/run.log

# ----------------------------------------------------------------------------
# Bench on the RTL
# ----------------------------------------------------------------------------

$(REQUEST_DIR)/$(REQUEST_TOP): $(call stamp,$(REQUEST_DIR),build,$(RTL_FILES) $(MACRO_MODELS) $(REQUEST_BENCH) rtl/files.f,$(shell verilator --version) $(RTL_DEFINES))
	verilator $(REQUEST_OPTIONS) -Mdir $(REQUEST_DIR)/obj -o ../$(REQUEST_TOP) \
	  $(RTL_FILES) $(MACRO_MODELS) $(REQUEST_BENCH) > $(REQUEST_DIR)/build.log 2>&1 \
	  || { tail -30 $(REQUEST_DIR)/build.log; exit 1; }

bench-bist-request: $(REQUEST_DIR)/$(REQUEST_TOP) $(REQUEST_CASE)
	$(call request_run,$(REQUEST_DIR))
	if $(call request_passed,$(REQUEST_DIR)); then echo "bench-bist-request: pass"; \
	else echo "bench-bist-request: FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Faults of the request path
# ----------------------------------------------------------------------------

# Each fault patch restores one fault on a copy of the RTL. The bench must
# fail there on that fault's own check, so a failure for any other reason
# does not count.
bench-bist-request-test: bench-bist-request
	for fault in $(REQUEST_FAULTS); do \
	  folder=$(REQUEST_DIR)/$$fault; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ || exit 1; \
	  patch -p1 --no-backup-if-mismatch -d $$folder < tests/faults/$$fault.patch > /dev/null || exit 1; \
	done
	$(foreach fault,$(REQUEST_FAULTS),$(call request_fault,$(fault)))
	echo "bench-bist-request-test: the bench fails on each fault, as it should"

# $(call request_fault,FAULT) builds and runs the bench on the patched copy
define request_fault
	verilator $(REQUEST_OPTIONS) -Mdir $(REQUEST_DIR)/$1/obj -o ../$(REQUEST_TOP) \
	  $(RTL_FILES:%=$(REQUEST_DIR)/$1/%) $(MACRO_MODELS) $(REQUEST_BENCH) > $(REQUEST_DIR)/$1/build.log 2>&1 \
	  || { tail -30 $(REQUEST_DIR)/$1/build.log; exit 1; }
	$(call request_run,$(REQUEST_DIR)/$1)
	if $(call request_passed,$(REQUEST_DIR)/$1); then \
	  echo "bench-bist-request-test: FAIL, the bench passes with $1"; exit 1; fi
	if ! grep -q "$(REQUEST_CHECK.$1)" $(REQUEST_DIR)/$1/run.log; then \
	  echo "bench-bist-request-test: FAIL, the bench fails with $1 on no check of that fault"; exit 1; fi
	echo "bench-bist-request-test: $1 caught"

endef
