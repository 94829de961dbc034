# Revision B0: the RTL change applied to a copy of the frozen RTL

B0_BUILD ?= build/b0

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
