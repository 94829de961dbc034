# Revision B0: the RTL change applied to a copy of the frozen RTL

B0_BUILD ?= build/b0
B0_HOME = $(abspath $(B0_BUILD))

.PHONY: b0-rtl

b0-rtl:
	rm -rf $(B0_BUILD)/rtl
	mkdir -p $(B0_BUILD)
	cp -r rtl $(B0_BUILD)/rtl
	patch -s -p1 -F0 -N --no-backup-if-mismatch -r - -d $(B0_BUILD) < eco/b0/rtl.patch

# Bench of the SGL bank arbiter alone. The top-level bench cannot reach the
# B0 rule, because the pipeline never refuses a fill beat for more than two
# cycles in a row, so the rule is tested here with the arbiter's inputs
# driven. The A0 arbiter must fail it.
ARBITER_TESTS = +test=starve +test=edges +test=flush "+test=random +seed=1" \
  "+test=random +seed=2" "+test=random +seed=3" +test=ports

define arbiter_bench
	rm -rf $(2)
	TMPDIR=/tmp verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module rxdma_sgl_arbiter_tb \
	  --Mdir $(2) -o bench $(1) tb/rxdma_sgl_arbiter_tb.sv > $(2).log 2>&1
	failed=0; \
	for test in $(ARBITER_TESTS); do \
	  $(2)/bench $$test > $(2)/run.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(2)/run.log && ! grep -q 'BENCH FAIL' $(2)/run.log; then echo "PASS $$test"; \
	  else echo "FAIL $$test: $$(grep -m1 'BENCH FAIL' $(2)/run.log)"; failed=1; fi; \
	done; \
	exit $$failed
endef

.PHONY: b0-arbiter-bench b0-arbiter-bench-fault

b0-arbiter-bench: b0-rtl
	$(call arbiter_bench,$(B0_BUILD)/rtl/rxdma_sgl_arbiter.sv,$(B0_BUILD)/arbiter_bench)

b0-arbiter-bench-fault:
	mkdir -p $(B0_BUILD)
	if $(MAKE) --no-print-directory -s arbiter-bench-a0; then \
	  echo "the A0 arbiter passed the B0 bench"; exit 1; \
	else echo "the A0 arbiter fails the B0 bench, as it must"; fi

.PHONY: arbiter-bench-a0
arbiter-bench-a0:
	$(call arbiter_bench,rtl/rxdma_sgl_arbiter.sv,$(B0_BUILD)/arbiter_bench_a0)

# The same bench on gates: the arbiter synthesized alone with the kit's slow
# Liberty, and cell models that Yosys writes from that Liberty. The A0
# arbiter's gates must fail it, as its RTL does.
ARBITER_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

define arbiter_gates
	mkdir -p $(2)
	yosys -q -l $(2)/synth.log -p "read_slang $(1); chformal -remove; synth -top rxdma_sgl_arbiter -flatten; \
	  dfflibmap -liberty $(ARBITER_LIBERTY); abc -liberty $(ARBITER_LIBERTY); opt_clean -purge; \
	  stat -liberty $(ARBITER_LIBERTY); write_verilog -noattr -noexpr $(2)/rxdma_sgl_arbiter.v"
	yosys -q -p "read_liberty -ignore_miss_func $(ARBITER_LIBERTY); write_verilog -noattr $(2)/cells.v"
	grep -E "^ +[0-9]+ +[0-9.]+ +(cells|sg13g2_)" $(2)/synth.log
endef

.PHONY: b0-arbiter-gates b0-arbiter-gates-fault arbiter-gates-a0

b0-arbiter-gates: b0-rtl
	$(call arbiter_gates,$(B0_BUILD)/rtl/rxdma_sgl_arbiter.sv,$(B0_BUILD)/arbiter_gates)
	$(call arbiter_bench,$(B0_BUILD)/arbiter_gates/rxdma_sgl_arbiter.v $(B0_BUILD)/arbiter_gates/cells.v,$(B0_BUILD)/arbiter_gates/bench)

b0-arbiter-gates-fault:
	mkdir -p $(B0_BUILD)
	if $(MAKE) --no-print-directory -s arbiter-gates-a0; then \
	  echo "the A0 arbiter's gates passed the B0 bench"; exit 1; \
	else echo "the A0 arbiter's gates fail the B0 bench, as they must"; fi

arbiter-gates-a0:
	$(call arbiter_gates,rtl/rxdma_sgl_arbiter.sv,$(B0_BUILD)/arbiter_gates_a0)
	$(call arbiter_bench,$(B0_BUILD)/arbiter_gates_a0/rxdma_sgl_arbiter.v $(B0_BUILD)/arbiter_gates_a0/cells.v,$(B0_BUILD)/arbiter_gates_a0/bench)

# Synthesis of the B0 RTL with A0's settings, on two threads. Its netlist is
# what the ECO is proved against.
B0_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/rxdma/config.mk NUM_CORES=2 TMPDIR=/tmp

.PHONY: b0-synth

b0-synth: b0-rtl
	$(B0_ORFS) WORK_HOME=$(B0_HOME)/synth VERILOG_FILES="$$(echo $(B0_HOME)/rtl/*.sv)" synth

# Functional patch and the ECO on the routed A0 database. The patch copies
# the B0 netlist's new logic into the A0 netlist, down to the nets that A0
# already has, or puts one gate in front of an A0 net where a single net
# brings the change. eco.tcl applies it, buffers the A0 nets that it reads
# and that keep A0 loads, places and sizes the new cells beside their
# connections, routes the changed nets with every A0 wire held in a scratch
# session (route_held.tcl), and writes the B0 results with their GDS.
B0_START ?= $(RXDMA_RESULTS)/6_final.odb
B0_START_SDC ?= $(B0_START:.odb=.sdc)
B0_START_NETLIST ?= $(B0_START:.odb=.v)
B0_SYNTH_NETLIST = $(B0_HOME)/synth/results/ihp-sg13g2/rxdma/base/1_2_yosys.v
B0_RESULTS = $(B0_HOME)/results/ihp-sg13g2/rxdma/base
B0_LOGS = $(B0_HOME)/logs/ihp-sg13g2/rxdma/base

.PHONY: b0-patch b0-eco

B0_PATCH_COMMAND = python3 eco/b0/patch.py --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --a0 $(B0_START_NETLIST) --b0 $(B0_SYNTH_NETLIST) --changed 'u_arbiter\.wait_count'

b0-patch: b0-synth
	$(B0_PATCH_COMMAND) --out $(B0_HOME)/patch.tcl

# The proved patch with only its first moved register pin, as run 61's patch
# was, whose proof must fail. It reads the netlists that b0-eco leaves, so it
# runs after b0-eco.
.PHONY: b0-patch-fault

b0-patch-fault:
	set -o pipefail; $(B0_PATCH_COMMAND) --fault --out $(B0_HOME)/patch_fault.tcl | tee $(B0_HOME)/patch_fault.log
	grep -q "^fault differs: endpoint" $(B0_HOME)/patch_fault.log
	@echo "b0-patch-fault: the patch without its other moved pins was rejected"

b0-eco: b0-patch
	$(B0_ORFS) WORK_HOME=$(B0_HOME) run RUN_SCRIPT=$(RXDMA_ROOT)/eco/b0/eco.tcl RUN_LOG_NAME_STEM=b0_eco \
	  B0_START=$(abspath $(B0_START)) B0_START_SDC=$(abspath $(B0_START_SDC)) B0_PATCH=$(B0_HOME)/patch.tcl >/dev/null
	grep "^ECO B0: " $(B0_LOGS)/b0_eco.log
	$(B0_ORFS) WORK_HOME=$(B0_HOME) do-gds >/dev/null
	test -s $(B0_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(B0_RESULTS)/6_final.odb SCAN_OUT=$(B0_HOME)/scan

# Hand-off views of B0, written and checked as A0's are, from the ECO's
# database, which the hand-off extracts at each corner itself
.PHONY: b0-handoff

b0-handoff:
	$(MAKE) --no-print-directory handoff RXDMA_BUILD=$(B0_HOME) RXDMA_HANDOFF=$(RXDMA_ROOT)/build/handoff/b0

# Project checks of the B0 database against A0's, for make signoff after
# b0-eco: cells changed, the new flops' clock leaf, skew and scan chains, and
# the frozen macros, clock tree, power grid and pins. Each has a -fault target
# that must fail.
B0_CHECK_A0 ?= $(abspath $(B0_START))
B0_CHECK_B0 ?= $(B0_RESULTS)/6_final.odb
B0_CHECK_SDC ?= $(B0_CHECK_B0:.odb=.sdc)
B0_CHECK_SPEF ?=
B0_CHECK_CONFIG = $(RXDMA_ROOT)/signoff/rxdma_b0.toml
B0_FAULTS = $(B0_HOME)/fault
B0_OPENROAD = openroad -threads 1 -no_init -no_splash -exit

B0_CHECK_CLOCK = $(B0_ORFS) WORK_HOME=$(B0_HOME) run RUN_SCRIPT=$(RXDMA_ROOT)/eco/b0/check_clock.tcl \
  B0_CHECK_A0=$(B0_CHECK_A0) B0_CHECK_SDC=$(B0_CHECK_SDC) B0_CHECK_SPEF=$(B0_CHECK_SPEF)

.PHONY: b0-check-cells b0-check-cells-fault b0-check-clock b0-check-clock-fault b0-check-frozen b0-check-frozen-fault

b0-check-cells:
	B0_CHECK_A0=$(B0_CHECK_A0) B0_CHECK_B0=$(B0_CHECK_B0) B0_CHECK_CONFIG=$(B0_CHECK_CONFIG) \
	  $(B0_OPENROAD) eco/b0/check_cells.tcl

b0-check-clock:
	status=0; \
	for corner in slow fast; do \
	  $(B0_CHECK_CLOCK) B0_CHECK_B0=$(B0_CHECK_B0) CHECK_CORNER=$$corner RUN_LOG_NAME_STEM=b0_check_clock_$$corner >/dev/null; \
	  grep -E "^(PASS|FAIL|clock|Parasitics)" $(B0_LOGS)/b0_check_clock_$$corner.log; \
	  grep -q "^check_clock ($$corner): all passed" $(B0_LOGS)/b0_check_clock_$$corner.log || status=1; \
	done; \
	exit $$status

b0-check-frozen:
	B0_CHECK_A0=$(B0_CHECK_A0) B0_CHECK_B0=$(B0_CHECK_B0) B0_CHECK_CONFIG=$(B0_CHECK_CONFIG) \
	  $(B0_OPENROAD) eco/b0/check_frozen.tcl

# A copy of A0 with 151 cells changed, one or more of each kind
b0-check-cells-fault:
	mkdir -p $(B0_FAULTS)
	FAULT_KIND=cells FAULT_IN=$(B0_CHECK_A0) FAULT_OUT=$(B0_FAULTS)/cells.odb $(B0_OPENROAD) eco/b0/check_faults.tcl
	if B0_CHECK_A0=$(B0_CHECK_A0) B0_CHECK_B0=$(B0_FAULTS)/cells.odb B0_CHECK_CONFIG=$(B0_CHECK_CONFIG) \
	  $(B0_OPENROAD) eco/b0/check_cells.tcl > $(B0_FAULTS)/cells.log; then exit 1; fi
	grep "^FAIL  eco_cells 151 cells changed (1 added, 147 moved, 1 reoriented, 1 resized, 1 removed)" $(B0_FAULTS)/cells.log
	@echo "b0-check-cells-fault: the copy with 151 changed cells was rejected"

# A copy of B0 with one new flop on another leaf and one left out of its chain
b0-check-clock-fault:
	mkdir -p $(B0_FAULTS)
	FAULT_KIND=clock FAULT_IN=$(B0_CHECK_B0) FAULT_OUT=$(B0_FAULTS)/clock.odb $(B0_OPENROAD) eco/b0/check_faults.tcl
	$(B0_CHECK_CLOCK) B0_CHECK_B0=$(B0_FAULTS)/clock.odb CHECK_CORNER=slow RUN_LOG_NAME_STEM=b0_check_clock_fault >/dev/null || true
	grep -E "^(PASS|FAIL)" $(B0_LOGS)/b0_check_clock_fault.log
	if grep -q "^check_clock (slow): all passed" $(B0_LOGS)/b0_check_clock_fault.log; then exit 1; fi
	grep "^FAIL  clock_leaf .*wait_count.\[0.\]" $(B0_LOGS)/b0_check_clock_fault.log
	grep "^FAIL  scan_member .*wait_count.\[3.\].* in no chain" $(B0_LOGS)/b0_check_clock_fault.log
	@echo "b0-check-clock-fault: the re-clocked flop and the flop out of its chain were rejected"

# A copy of A0 with one change to each frozen part
b0-check-frozen-fault:
	mkdir -p $(B0_FAULTS)
	FAULT_KIND=frozen FAULT_IN=$(B0_CHECK_A0) FAULT_OUT=$(B0_FAULTS)/frozen.odb $(B0_OPENROAD) eco/b0/check_faults.tcl
	if B0_CHECK_A0=$(B0_CHECK_A0) B0_CHECK_B0=$(B0_FAULTS)/frozen.odb B0_CHECK_CONFIG=$(B0_CHECK_CONFIG) \
	  $(B0_OPENROAD) eco/b0/check_frozen.tcl > $(B0_FAULTS)/frozen.log; then exit 1; fi
	cat $(B0_FAULTS)/frozen.log
	for item in macros clock_cells clock_nets clock_wires power_grid pins; do \
	  grep -q "^FAIL  $$item " $(B0_FAULTS)/frozen.log || { echo "no failure of $$item"; exit 1; }; \
	done
	@echo "b0-check-frozen-fault: a change to each frozen part was rejected"

# Top-level bench on the B0 RTL with the SGL bank checks bound in. No traffic
# at the ports makes a fill beat wait more than two cycles in a row, so these
# runs check that bound and the bank rules, not the B0 rule itself. The
# sign-off command takes no bind, so the runs are made here, with a model of
# the kit's clock gate. The fault target grants a fill beside a read of its
# pair, which the bank checks must catch.
B0_TOP_TESTS = "+test=workload +seed=1" "+test=b2b +seed=2" "+test=park +seed=3" "+test=interleave +seed=4" \
  "+test=random +seed=9" "+test=random +seed=10" "+test=races +seed=12" \
  "+test=fill_starve +seed=1" "+test=fill_starve +seed=2" "+test=fill_starve +seed=3"
B0_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

define top_bench
	rm -rf $(2)
	mkdir -p $(2)
	TMPDIR=/tmp verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module rxdma_tb \
	  --Mdir $(2)/obj -o bench $(1)/rxdma_core_pkg.sv $$(ls $(1)/*.sv | grep -v _pkg.sv) tb/rxdma_slgcp_model.sv \
	  $(B0_SRAM_MODELS) model/rxdma_model.sv tb/rxdma_handshake_check.sv tb/rxdma_sgl_bank_check.sv tb/rxdma_write_buffer_check.sv tb/rxdma_tb.sv \
	  > $(2)/build.log 2>&1
	failed=0; \
	for test in $(B0_TOP_TESTS); do \
	  $(2)/obj/bench $$test +period_ns=7.518 > $(2)/run.log 2>&1; \
	  longest=$$(grep -o "refused [0-9]* cycles in a row" $(2)/run.log | tail -1); \
	  if grep -qx 'BENCH PASS' $(2)/run.log && ! grep -q 'BENCH FAIL\|%Error' $(2)/run.log; then \
	    echo "PASS $$test, longest wait: $${longest:-no beat refused}"; \
	  else echo "FAIL $$test: $$(grep -m1 'BENCH FAIL\|%Error' $(2)/run.log)"; failed=1; fi; \
	done; \
	exit $$failed
endef

.PHONY: b0-top-bench b0-top-bench-fault top-bench-broken

b0-top-bench: b0-rtl
	$(call top_bench,$(B0_BUILD)/rtl,$(B0_BUILD)/top_bench)

b0-top-bench-fault: b0-rtl
	rm -rf $(B0_BUILD)/rtl_broken
	cp -r $(B0_BUILD)/rtl $(B0_BUILD)/rtl_broken
	sed -i 's/assign fill_grant = fill_request && !pair_busy;/assign fill_grant = fill_request;/' \
	  $(B0_BUILD)/rtl_broken/rxdma_sgl_arbiter.sv
	! cmp -s $(B0_BUILD)/rtl/rxdma_sgl_arbiter.sv $(B0_BUILD)/rtl_broken/rxdma_sgl_arbiter.sv
	if $(MAKE) --no-print-directory -s top-bench-broken B0_TOP_TESTS='"+test=fill_starve +seed=1"'; then \
	  echo "the bank checks passed a fill granted beside a read"; exit 1; fi
	grep "SGL bank check: \(entry read of pair [01] lost\|sgl_bank[0-3] written while\)" $(B0_BUILD)/top_bench_broken/run.log
	@echo "b0-top-bench-fault: a fill granted beside a read of its pair was caught"

top-bench-broken:
	$(call top_bench,$(B0_BUILD)/rtl_broken,$(B0_BUILD)/top_bench_broken)
