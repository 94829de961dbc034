# Directed bench runs on their own, built as the sign-off builds the bench, for
# a quick look at one case. The sign-off runs them among its extra benches.
DIRECTED_OUT ?= build/directed
DIRECTED_RUNS := "+test=resume_flush +seed=1"
DIRECTED_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: bench-directed

# Fails when any run fails.
bench-directed:
	@mkdir -p $(DIRECTED_OUT); \
	rtl=$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); \
	bench=$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))"); \
	if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 3 --x-initial unique --x-assign unique \
	    --output-split-cfuncs 1000 --top-module rxdma_tb --Mdir $(DIRECTED_OUT)/obj -o bench \
	    $(DIRECTED_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(DIRECTED_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	    $(DIRECTED_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(DIRECTED_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(DIRECTED_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/rxdma_cell_models.sv $$rtl $$bench \
	    > $(DIRECTED_OUT)/build.log 2>&1; then \
	  echo "bench-directed: the bench did not build (see $(DIRECTED_OUT)/build.log)"; \
	  exit 1; \
	fi; \
	status=0; \
	for run in $(DIRECTED_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  $(DIRECTED_OUT)/obj/bench $$run +period_ns=7.518 > $(DIRECTED_OUT)/$$name.log 2>&1; \
	  if grep -q "^BENCH PASS" $(DIRECTED_OUT)/$$name.log && ! grep -q "BENCH FAIL\|%Error" $(DIRECTED_OUT)/$$name.log; then \
	    echo "bench-directed: $$name passed"; \
	  else \
	    echo "bench-directed: $$name FAILED (see $(DIRECTED_OUT)/$$name.log)"; \
	    grep "BENCH FAIL\|%Error" $(DIRECTED_OUT)/$$name.log | head -5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
