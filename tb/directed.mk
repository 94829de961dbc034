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
	    $(DIRECTED_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/rxdma_cell_models.sv $$rtl $$bench tb/rxdma_write_buffer_check.sv \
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

# Held frame whose line read fails in the cycle it resumes. The bench has its
# own top and drives the ports directly, so that it can hold line completions
# back and release them together.
HELD_DROP_OUT ?= build/held_drop
HELD_DROP_FAULT := tb/directed/held_drop_fault.patch

# $$tree is the folder that holds rtl/, $$out the build folder. Exit 2 means the
# bench did not build or did not finish.
define held_drop_run
rtl=$$(python3 -c "import json; print(' '.join('$$tree/' + f for f in json.load(open('design.json'))['files']))"); \
mkdir -p $$out; \
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DHELD_DROP_PROBES -j 2 --x-initial unique --x-assign unique \
    --top-module rxdma_held_drop_tb --Mdir $$out/obj -o bench \
    $(DIRECTED_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(DIRECTED_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $(DIRECTED_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(DIRECTED_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(DIRECTED_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/rxdma_cell_models.sv model/rxdma_model.sv tb/rxdma_write_buffer_check.sv \
    $$rtl tb/directed/rxdma_held_drop_tb.sv > $$out/build.log 2>&1; then \
  echo "held drop: the bench did not build (see $$out/build.log)"; \
  result=2; \
elif ! timeout 600 $$out/obj/bench > $$out/run.log 2>&1 || ! grep -q "^BENCH \(PASS\|FAIL\)" $$out/run.log; then \
  echo "held drop: the bench did not finish (see $$out/run.log)"; \
  result=2; \
elif grep -q "^BENCH PASS" $$out/run.log && ! grep -q "BENCH FAIL\|%Error" $$out/run.log; then \
  result=0; \
else \
  result=1; \
fi
endef

.PHONY: bench-held-drop bench-held-drop-fault

# Fails when the bench fails, including when the resume never meets the failure.
bench-held-drop:
	@tree=.; out=$(HELD_DROP_OUT)/rtl; \
	$(held_drop_run); \
	grep "resume and failure met\|^BENCH" $$out/run.log; \
	if [ $$result -eq 0 ]; then echo "bench-held-drop: passed"; else echo "bench-held-drop: FAILED (see $$out/run.log)"; fi; \
	grep "BENCH FAIL\|%Error" $$out/run.log | head -8; \
	[ $$result -eq 0 ]

# Passes only when the bench fails on a copy of the RTL whose held frame is
# always discarded at its resume. A build error or hang does not count.
bench-held-drop-fault:
	@tree=$(HELD_DROP_OUT)/fault; out=$$tree/bench; \
	rm -rf $$tree; mkdir -p $$tree; cp -r rtl $$tree/; \
	if ! patch -s -d $$tree -p1 < $(HELD_DROP_FAULT); then \
	  echo "bench-held-drop-fault: the fault does not apply to the RTL"; exit 1; \
	fi; \
	$(held_drop_run); \
	if [ $$result -eq 1 ]; then \
	  echo "bench-held-drop-fault: the bench failed on the fault as expected"; \
	  grep "BENCH FAIL" $$out/run.log | head -3; \
	else \
	  echo "bench-held-drop-fault: FAIL, the bench did not fail on the fault (result $$result, see $$out/run.log)"; \
	  exit 1; \
	fi

# Payload lost when another exchange's line read fails as a replay is taken,
# a frame that takes another exchange's context after a repeated context read,
# DROP_RESET for a data frame that ends a configuration frame as the flush
# starts, DROP_FORMAT alone for a data frame of one or two beats that ends
# there, and both for a short data frame ended there by the next data frame.
# EXCHANGE_TREE names the folder that holds rtl/, so that the same runs
# can be made on another revision of the RTL.
EXCHANGE_TREE ?= .
EXCHANGE_OUT ?= build/exchange_cases
EXCHANGE_RUNS := "+case=failed_read" "+case=failed_read +pcie_phase_ns=5.7" "+case=failed_read_timeout" \
                 "+case=failed_read_second_frame" "+case=failed_read_first_byte" "+case=context_read" \
                 "+case=reset_flush" "+case=reset_flush_short" "+case=reset_flush_ended"

.PHONY: bench-exchange-cases

# Fails when any run fails, does not finish or prints no verdict.
bench-exchange-cases:
	@tree=$(EXCHANGE_TREE); out=$(EXCHANGE_OUT); mkdir -p $$out; \
	rtl=$$(python3 -c "import json; print(' '.join('$$tree/' + f for f in json.load(open('design.json'))['files']))"); \
	if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 3 --x-initial unique --x-assign unique \
	    --top-module rxdma_exchange_cases_tb --Mdir $$out/obj -o bench \
	    $(DIRECTED_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(DIRECTED_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	    $(DIRECTED_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(DIRECTED_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(DIRECTED_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/rxdma_cell_models.sv model/rxdma_model.sv tb/rxdma_write_buffer_check.sv \
	    $$rtl tb/directed/rxdma_exchange_cases_tb.sv > $$out/build.log 2>&1; then \
	  echo "bench-exchange-cases: the bench did not build (see $$out/build.log)"; \
	  exit 1; \
	fi; \
	status=0; \
	for run in $(EXCHANGE_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  timeout 60 $$out/obj/bench $$run +period_ns=7.518 > $$out/$$name.log 2>&1; \
	  if grep -q "^BENCH PASS" $$out/$$name.log && ! grep -q "BENCH FAIL\|%Error" $$out/$$name.log; then \
	    echo "bench-exchange-cases: $$name passed"; \
	  else \
	    echo "bench-exchange-cases: $$name FAILED (see $$out/$$name.log)"; \
	    grep "BENCH FAIL\|%Error\|failing" $$out/$$name.log | head -8; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Port-level benches with their own tops. RTL_TREE is the folder that holds
# rtl/, so that a bench can be run on another tree's RTL. Exit 2 means the
# bench did not build or did not finish.
RTL_TREE ?= .

define port_bench_run
rtl=$$(python3 -c "import json; print(' '.join('$(RTL_TREE)/' + f for f in json.load(open('design.json'))['files']))"); \
mkdir -p $$out; \
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 3 --x-initial unique --x-assign unique \
    --top-module $$top --Mdir $$out/obj -o bench \
    $(DIRECTED_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(DIRECTED_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $(DIRECTED_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(DIRECTED_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(DIRECTED_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/rxdma_cell_models.sv model/rxdma_model.sv tb/rxdma_write_buffer_check.sv \
    $$rtl tb/directed/$$top.sv > $$out/build.log 2>&1; then \
  echo "$$top: the bench did not build (see $$out/build.log)"; \
  result=2; \
else \
  result=0; \
  for run in $$runs; do \
    log=$$out/$$(echo $$run | tr -d '+' | tr '=' '_').log; \
    if ! timeout 300 $$out/obj/bench $$run +period_ns=7.518 > $$log 2>&1 || ! grep -q "^BENCH \(PASS\|FAIL\)" $$log; then \
      echo "$$top $$run: did not finish (see $$log)"; \
      result=2; \
    elif grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
      echo "$$top $$run: passed"; \
    else \
      echo "$$top $$run: FAILED (see $$log)"; \
      [ $$result -eq 0 ] && result=1; \
    fi; \
    grep "^FIGURE\|BENCH FAIL\|%Error" $$log | head -20; \
  done; \
fi
endef

.PHONY: bench-lost-reads bench-entry-rate bench-entry-rate-slots

# Every link tag lost to the link, then five misses and a STATUS read
bench-lost-reads:
	@top=rxdma_lost_reads_tb; out=build/lost_reads; runs="+pcie_phase_ns=0.1 +pcie_phase_ns=3.9"; \
	$(port_bench_run); \
	[ $$result -eq 0 ]

# Frame rate and beat rate on hits where frames change SGL entries, one run
# for each group of cases. The plusargs of one run are joined by commas.
ENTRY_RATE_RUNS := +case=entry_change,+pcie_phase_ns=1.3 +case=frame_per_entry,+pcie_phase_ns=1.3 \
                   +case=short_entry,+pcie_phase_ns=1.3 +case=separate_buffer,+pcie_phase_ns=1.3 \
                   +case=separate_buffer_264,+pcie_phase_ns=1.3 +case=separate_buffer_4128,+pcie_phase_ns=1.3 \
                   +case=separate_buffer_96,+pcie_phase_ns=1.3 +case=separate_buffer_136,+pcie_phase_ns=1.3 \
                   +case=late_start_16,+pcie_phase_ns=1.3 +case=late_start_8,+pcie_phase_ns=1.3 \
                   +case=unaligned_buffer_4096,+pcie_phase_ns=1.3 +case=unaligned_buffer_512,+pcie_phase_ns=1.3 \
                   +case=odd_entry_12,+pcie_phase_ns=1.3 +case=unaligned_entry_16,+pcie_phase_ns=1.3
ENTRY_RATE_OUT ?= build/entry_rate

bench-entry-rate:
	@top=rxdma_entry_rate_tb; out=$(ENTRY_RATE_OUT); runs=""; \
	$(port_bench_run); \
	[ $$result -eq 0 ] || exit 1; \
	for run in $(ENTRY_RATE_RUNS); do \
	  log=$$out/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  if ! timeout 60 $$out/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=7.518 > $$log 2>&1 \
	      || ! grep -q "^BENCH \(PASS\|FAIL\)" $$log; then \
	    echo "$$top $$run: did not finish (see $$log)"; \
	    result=2; \
	  elif grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    echo "$$top $$run: passed"; \
	  else \
	    echo "$$top $$run: FAILED (see $$log)"; \
	    [ $$result -eq 0 ] && result=1; \
	  fi; \
	  grep "^FIGURE\|BENCH FAIL\|%Error" $$log | head -20; \
	done; \
	[ $$result -eq 0 ]

# The same runs with another number of coalescing slots. The bench cannot set
# the parameter (Verilator's -G reaches only the bench's own top), so the RTL
# is copied with a new default.
COALESCE_SLOTS ?= 12

bench-entry-rate-slots:
	@tree=build/entry_rate_slots_$(COALESCE_SLOTS); \
	rm -rf $$tree; mkdir -p $$tree; cp -r $(RTL_TREE)/rtl $$tree/; \
	sed -i 's/parameter int COALESCE_SLOTS = [0-9]*/parameter int COALESCE_SLOTS = $(COALESCE_SLOTS)/' $$tree/rtl/rxdma.sv; \
	if ! grep -q "parameter int COALESCE_SLOTS = $(COALESCE_SLOTS)$$" $$tree/rtl/rxdma.sv; then \
	  echo "bench-entry-rate-slots: COALESCE_SLOTS not found in rxdma.sv"; exit 1; \
	fi; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-entry-rate RTL_TREE=$$tree ENTRY_RATE_OUT=$$tree/bench

.PHONY: bench-ahead-miss

# Frame rate over entry changes on a new exchange after a read ahead that
# missed, with and without a core reset in between
AHEAD_MISS_OUT ?= build/ahead_miss

bench-ahead-miss:
	@top=rxdma_ahead_miss_tb; out=$(AHEAD_MISS_OUT); runs="+case=exchange_change +case=core_reset"; \
	$(port_bench_run); \
	[ $$result -eq 0 ]

.PHONY: bench-entry-walk

# SGL walks across frames: context writes, evictions and resets between frames,
# a read ahead kept while its line changes way, read-ahead misses, the SGL end,
# shared lists, small and empty entries. The plusargs of one run are joined by
# commas.
ENTRY_WALK_RUNS := +case=context_write +case=evict +case=ahead_way +case=ahead_miss +case=sgl_end +case=resets \
                   +case=shared +case=small +case=random,+seed=1 +case=random,+seed=2 +case=random,+seed=3 \
                   +case=random,+seed=4

ENTRY_WALK_OUT ?= build/entry_walk

bench-entry-walk:
	@top=rxdma_entry_walk_tb; out=$(ENTRY_WALK_OUT); runs=""; \
	$(port_bench_run); \
	[ $$result -eq 0 ] || exit 1; \
	for run in $(ENTRY_WALK_RUNS); do \
	  log=$$out/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  if ! timeout 300 $$out/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=7.518 > $$log 2>&1 \
	      || ! grep -q "^BENCH \(PASS\|FAIL\)" $$log; then \
	    echo "$$top $$run: did not finish (see $$log)"; \
	    result=2; \
	  elif grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    echo "$$top $$run: passed"; \
	  else \
	    echo "$$top $$run: FAILED (see $$log)"; \
	    [ $$result -eq 0 ] && result=1; \
	  fi; \
	  grep "BENCH FAIL\|%Error" $$log | head -12; \
	done; \
	[ $$result -eq 0 ]

.PHONY: bench-turn-rate bench-turn-rate-slots

# Frame and beat rates on hits with frames of several exchanges in turn: back
# to back, a long frame that starts late in its line behind another exchange's
# frame, and at line rate after a write stall or a context write. Then two
# new exchanges that both start in entry 3 of 16- or 12-byte entries, pairs of
# short frames queued behind another exchange's long frame, and a cursor that
# reaches a line's last entry with no walk reading it. The plusargs of one run
# are joined by commas.
TURN_RATE_RUNS := +case=turn_entry_16 +case=turn_entry_8 +case=turn_entry_512 +case=turn_large_entry \
                  +case=long_turns +case=long_turns_24 +case=long_turns_20 +case=four_turns +case=three_turns +case=four_turns_8 +case=late_turn_16 \
                  +case=late_turn_8 +case=write_stall +case=write_stall_4096 +case=write_stall_four \
                  +case=context_write +case=context_write_four +case=late_both_16 +case=late_both_12 +case=queued_pairs \
                  +case=skipped_prefetch
TURN_RATE_OUT ?= build/turn_rate

bench-turn-rate:
	@top=rxdma_turn_rate_tb; out=$(TURN_RATE_OUT); runs=""; \
	$(port_bench_run); \
	[ $$result -eq 0 ] || exit 1; \
	for run in $(TURN_RATE_RUNS); do \
	  log=$$out/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  if ! timeout 60 $$out/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=7.518 > $$log 2>&1 \
	      || ! grep -q "^BENCH \(PASS\|FAIL\)" $$log; then \
	    echo "$$top $$run: did not finish (see $$log)"; \
	    result=2; \
	  elif grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    echo "$$top $$run: passed"; \
	  else \
	    echo "$$top $$run: FAILED (see $$log)"; \
	    [ $$result -eq 0 ] && result=1; \
	  fi; \
	  grep "^FIGURE\|BENCH FAIL\|%Error" $$log | head -20; \
	done; \
	[ $$result -eq 0 ]

# The same runs with another number of coalescing slots, on a copy of the RTL
# with a new default, as for the entry rate bench
bench-turn-rate-slots:
	@tree=build/turn_rate_slots_$(COALESCE_SLOTS); \
	rm -rf $$tree; mkdir -p $$tree; cp -r $(RTL_TREE)/rtl $$tree/; \
	sed -i 's/parameter int COALESCE_SLOTS = [0-9]*/parameter int COALESCE_SLOTS = $(COALESCE_SLOTS)/' $$tree/rtl/rxdma.sv; \
	if ! grep -q "parameter int COALESCE_SLOTS = $(COALESCE_SLOTS)$$" $$tree/rtl/rxdma.sv; then \
	  echo "bench-turn-rate-slots: COALESCE_SLOTS not found in rxdma.sv"; exit 1; \
	fi; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-turn-rate RTL_TREE=$$tree TURN_RATE_OUT=$$tree/bench

.PHONY: bench-set-conflict

# Exchanges whose SGL lines share cache sets: hits queued on both ways of the
# set that a waiting line needs, behind a held frame, and four exchanges in
# turn over lists that share 32 sets
SET_CONFLICT_OUT ?= build/set_conflict

bench-set-conflict:
	@top=rxdma_set_conflict_tb; out=$(SET_CONFLICT_OUT); runs="+case=queued_hits +case=turns"; \
	$(port_bench_run); \
	[ $$result -eq 0 ]

.PHONY: bench-write-address

# Host addresses and data of writes whose upper address bits change: a write
# before and after a core reset alone, short writes behind long ones on a
# slowed link, and a core reset at each of 24 points after two short writes.
# Then a core reset while a write request waits on a stalled link, with the
# link taking beats at once or at random afterwards, a full window whose
# write waits for the descriptor FIFO while the next entry starts that window
# again. The last eight cases cover the quarter and half regions: a merge
# that waits for a quarter or a half while its slot expires, frames that
# rejoin offset row 4 or 8, the stream's wait for a half with 24 quarters
# free, a word with byte 127 while every slot waits for room, a buffer right
# after a write ended by its entry, End_Sequence in the cycle after a full
# window, and byte 127 joining an expired write without room, and a 60-byte write whose
# last beat has no wr_ram0 dword while another write opens in quarter 0.
WRITE_ADDRESS_OUT ?= build/write_address
WRITE_ADDRESS_RUNS := +case=reset_parts +case=early_issue +case=reset_retire +case=held_write_reset \
                      +case=held_write_reset_random +case=full_window_wait +case=quarter_wait +case=half_wait \
                      +case=row_rejoin +case=region_stall +case=full_slots +case=adjacent_end \
                      +case=close_after_full +case=expired_join +case=last_row_collision

bench-write-address:
	@top=rxdma_write_address_tb; out=$(WRITE_ADDRESS_OUT); runs="$(WRITE_ADDRESS_RUNS)"; \
	$(port_bench_run); \
	[ $$result -eq 0 ]

.PHONY: bench-write-address-slots

# The stall for a half with another number of coalescing slots, 12 by
# default, on a copy of the RTL with a new default as for the entry rate
# bench. At 8 slots the open slots cannot hold every half.
WRITE_ADDRESS_SLOTS_RUNS := +case=region_stall

bench-write-address-slots:
	@tree=build/write_address_slots_$(COALESCE_SLOTS); \
	rm -rf $$tree; mkdir -p $$tree; cp -r $(RTL_TREE)/rtl $$tree/; \
	sed -i 's/parameter int COALESCE_SLOTS = [0-9]*/parameter int COALESCE_SLOTS = $(COALESCE_SLOTS)/' $$tree/rtl/rxdma.sv; \
	if ! grep -q "parameter int COALESCE_SLOTS = $(COALESCE_SLOTS)$$" $$tree/rtl/rxdma.sv; then \
	  echo "bench-write-address-slots: COALESCE_SLOTS not found in rxdma.sv"; exit 1; \
	fi; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-write-address RTL_TREE=$$tree \
	  WRITE_ADDRESS_OUT=$$tree/bench WRITE_ADDRESS_RUNS="$(WRITE_ADDRESS_SLOTS_RUNS)"

.PHONY: bench-write-buffer

# The top-level bench with the write buffer checks bound in: the runs of
# design.json and those of its extra sign-off bench. The sign-off command
# takes no bind in the design's own bench, so these runs are made here.
# The plusargs of one run are joined by commas.
WRITE_BUFFER_RUNS := +test=workload,+seed=1 +test=b2b,+seed=2 +test=park,+seed=3 +test=interleave,+seed=4 \
                     +test=config,+seed=5 +test=core_reset,+seed=6 +test=pcie_reset,+seed=7 +test=errors,+seed=8 \
                     +test=random,+seed=9 +test=random,+seed=10 +test=random,+seed=109 +test=races,+seed=12 \
                     +test=pcie_stress,+seed=1 +test=pcie_stress,+seed=2 +test=pcie_stress,+seed=3 \
                     +test=pcie_stress,+seed=4 +test=pcie_stress,+seed=7 +test=pcie_stress,+seed=15 \
                     +test=fill_starve,+seed=1 +test=fill_starve,+seed=2 +test=fill_starve,+seed=3 \
                     +test=resume_flush,+seed=1 +test=resume_flush,+seed=2
WRITE_BUFFER_OUT ?= build/write_buffer

bench-write-buffer:
	@out=$(WRITE_BUFFER_OUT); mkdir -p $$out; \
	rtl=$$(python3 -c "import json; print(' '.join('$(RTL_TREE)/' + f for f in json.load(open('design.json'))['files']))"); \
	bench=$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))"); \
	if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 3 --x-initial unique --x-assign unique \
	    --output-split-cfuncs 1000 --top-module rxdma_tb --Mdir $$out/obj -o bench \
	    $(DIRECTED_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(DIRECTED_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	    $(DIRECTED_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(DIRECTED_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(DIRECTED_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/rxdma_cell_models.sv $$rtl $$bench \
	    tb/rxdma_write_buffer_check.sv > $$out/build.log 2>&1; then \
	  echo "bench-write-buffer: the bench did not build (see $$out/build.log)"; \
	  exit 1; \
	fi; \
	status=0; \
	for run in $(WRITE_BUFFER_RUNS); do \
	  log=$$out/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  if ! timeout 300 $$out/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=7.518 > $$log 2>&1 \
	      || ! grep -q "^BENCH \(PASS\|FAIL\)" $$log; then \
	    echo "rxdma_tb $$run: did not finish (see $$log)"; \
	    status=1; \
	  elif grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    echo "rxdma_tb $$run: passed"; \
	  else \
	    echo "rxdma_tb $$run: FAILED (see $$log)"; \
	    grep "BENCH FAIL\|%Error" $$log | head -6; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: bench-write-buffer-fault

# Passes only when the write buffer checks fail, with the expected kind of
# violation, on two copies of the RTL: one whose writer reads wr_ram0 past the
# last row in the last beat of an odd request that starts on an odd dword,
# and one whose descriptor FIFO hands back the entry after the retired one, so
# that regions are freed one entry early. Each fault is run on the case that
# reaches it. A build error, a hang or a failure of the bench alone does not
# count.
WRITE_BUFFER_FAULT_OUT ?= build/write_buffer_fault

define write_buffer_fault
tree=$(WRITE_BUFFER_FAULT_OUT)/$(1); out=$$tree/bench; \
rm -rf $$tree; mkdir -p $$tree; cp -r rtl $$tree/; \
if ! patch -s -d $$tree -p1 < tb/directed/$(1)_fault.patch; then \
  echo "bench-write-buffer-fault: $(1) does not apply to the RTL"; status=1; \
else \
  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-write-address RTL_TREE=$$tree \
    WRITE_ADDRESS_OUT=$$out > $$tree/runs.log 2>&1; \
  log=$$out/case_$(2).log; \
  if [ ! -f $$log ] || ! grep -q "^BENCH \(PASS\|FAIL\)" $$log; then \
    echo "bench-write-buffer-fault: $(1), case $(2) did not build or finish (see $$tree/runs.log)"; status=1; \
  elif grep -q "BENCH FAIL: write buffer: .*$(3)" $$log; then \
    echo "bench-write-buffer-fault: $(1) caught in case $(2) as expected"; \
    grep "BENCH FAIL: write buffer: .*$(3)" $$log | head -2; \
    grep "BENCH FAIL: write buffer: [0-9]* violations" $$log; \
  else \
    echo "bench-write-buffer-fault: FAIL, $(1) not caught as '$(3)' in case $(2) (see $$log)"; status=1; \
  fi; \
fi
endef

bench-write-buffer-fault:
	@status=0; \
	$(call write_buffer_fault,last_row_read,last_row_collision,after the other port); \
	$(call write_buffer_fault,early_free,held_write_reset,while its write entry is not retired); \
	exit $$status
