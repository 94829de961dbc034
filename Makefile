# Receive DMA block: tests, flow and sign-off
SHELL := /bin/bash
CONFIG := signoff/rxdma.toml

.PHONY: help test coverage bench model ci signoff

help:
	@echo "make test      function checks (lock, design, bench, mutants)"
	@echo "make coverage  line and branch coverage of the RTL by the bench"
	@echo "make model     Murphi protocol models (outside CI)"
	@echo "make ci        everything CI runs"
	@echo "make signoff   full rebuild to GDS, hand-off views and sign-off"
	@echo "make handoff   hand-off views of the finished block (build/handoff/a0)"

test:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/test

coverage:
	signoff run $(CONFIG) --only coverage -j 8 --out build/signoff/coverage

bench:
	signoff run $(CONFIG) --only design,bench -j 8 --out build/signoff/bench

model:
	$(MAKE) -C proto model

ci:
	.ci/run

# Full rebuild from an empty build folder to GDS, the project's own checks on
# the result, and the whole sign-off, for A0 and then for the B0 ECO on A0's
# routed database. It takes hours and runs outside CI. Every step runs even
# after a failure, and the target fails if any did.
signoff:
	rm -rf $(RXDMA_BUILD) $(B0_BUILD) build/handoff build/signoff/full build/signoff/b0
	status=0; \
	$(ORFS) finish || status=1; \
	for check in check-floorplan check-clocks check-channels check-xprop check-rdc; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(RXDMA_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory congestion-image layout-image floorplan-image || status=1; \
	signoff run $(CONFIG) -j 8 --record --out build/signoff/full || status=1; \
	for step in b0-arbiter-bench b0-arbiter-bench-fault b0-eco b0-patch-fault b0-check-cells b0-check-clock b0-check-frozen \
	  b0-check-cells-fault b0-check-clock-fault b0-check-frozen-fault b0-arbiter-gates b0-arbiter-gates-fault b0-handoff; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	signoff run signoff/rxdma_b0.toml -j 8 --record --out build/signoff/b0 || status=1; \
	exit $$status

-include flow/flow.mk
-include scripts/scan/scan.mk
-include scripts/xcheck/xcheck.mk
-include eco/eco.mk
-include proofs/proofs.mk
-include tb/directed.mk
-include scripts/rdc/rdc.mk
