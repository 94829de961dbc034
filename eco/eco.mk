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
	  --Mdir $(2) -o bench $(1)/rxdma_sgl_arbiter.sv tb/rxdma_sgl_arbiter_tb.sv > $(2).log 2>&1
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
	$(call arbiter_bench,$(B0_BUILD)/rtl,$(B0_BUILD)/arbiter_bench)

b0-arbiter-bench-fault:
	mkdir -p $(B0_BUILD)
	if $(MAKE) --no-print-directory -s arbiter-bench-a0; then \
	  echo "the A0 arbiter passed the B0 bench"; exit 1; \
	else echo "the A0 arbiter fails the B0 bench, as it must"; fi

.PHONY: arbiter-bench-a0
arbiter-bench-a0:
	$(call arbiter_bench,rtl,$(B0_BUILD)/arbiter_bench_a0)

# Synthesis of the B0 RTL with A0's settings, on two threads. Its netlist is
# what the ECO is proved against.
B0_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/rxdma/config.mk NUM_CORES=2 TMPDIR=/tmp

.PHONY: b0-synth

b0-synth: b0-rtl
	$(B0_ORFS) WORK_HOME=$(B0_HOME)/synth VERILOG_FILES="$$(echo $(B0_HOME)/rtl/*.sv)" synth

# Functional patch and the ECO on the routed A0 database. The patch copies
# the B0 netlist's new logic into the A0 netlist, down to the nets that A0
# already has, and eco.tcl applies it, places it, routes the changed nets
# with every A0 wire held in a scratch session (route_held.tcl), and writes
# the B0 results with their GDS.
B0_START ?= $(RXDMA_RESULTS)/6_final.odb
B0_START_SDC ?= $(B0_START:.odb=.sdc)
B0_START_NETLIST ?= $(B0_START:.odb=.v)
B0_SYNTH_NETLIST = $(B0_HOME)/synth/results/ihp-sg13g2/rxdma/base/1_2_yosys.v
B0_RESULTS = $(B0_HOME)/results/ihp-sg13g2/rxdma/base
B0_LOGS = $(B0_HOME)/logs/ihp-sg13g2/rxdma/base

.PHONY: b0-patch b0-eco

b0-patch: b0-synth
	python3 eco/b0/patch.py --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --a0 $(B0_START_NETLIST) --b0 $(B0_SYNTH_NETLIST) --changed 'u_arbiter\.wait_count' \
	  --out $(B0_HOME)/patch.tcl

b0-eco: b0-patch
	$(B0_ORFS) WORK_HOME=$(B0_HOME) run RUN_SCRIPT=$(RXDMA_ROOT)/eco/b0/eco.tcl RUN_LOG_NAME_STEM=b0_eco \
	  B0_START=$(abspath $(B0_START)) B0_START_SDC=$(abspath $(B0_START_SDC)) B0_PATCH=$(B0_HOME)/patch.tcl >/dev/null
	grep "^ECO B0: " $(B0_LOGS)/b0_eco.log
	$(B0_ORFS) WORK_HOME=$(B0_HOME) do-gds >/dev/null
	test -s $(B0_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(B0_RESULTS)/6_final.odb SCAN_OUT=$(B0_HOME)/scan

# Hand-off views of B0, written as A0's are, from the ECO's database with its
# own extraction
.PHONY: b0-handoff

b0-handoff:
	$(B0_ORFS) WORK_HOME=$(B0_HOME) run RUN_SCRIPT=$(FLOW_DIR)/rxdma/extract.tcl RUN_LOG_NAME_STEM=b0_extract >/dev/null
	test -s $(B0_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory handoff RXDMA_BUILD=$(B0_HOME) RXDMA_HANDOFF=$(RXDMA_ROOT)/build/handoff/b0
