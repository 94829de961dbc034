# Four-state reset check in Icarus, and its demonstration on a seeded fault
XCHECK_OUT ?= build/xcheck
XCHECK_CORE ?= direct
XCHECK_FAULT ?= tests/faults/xcheck_pcie_rd_valid_reset.patch
XCHECK_FAULT_PORT ?= pcie_rd_valid

.PHONY: check-xprop check-xprop-fault

check-xprop:
	XCHECK_CORE=$(XCHECK_CORE) scripts/xcheck/run_xcheck.sh rtl $(XCHECK_OUT)/rtl

# Passes only when the check fails on the patched copy and names the port.
check-xprop-fault:
	rm -rf $(XCHECK_OUT)/fault
	mkdir -p $(XCHECK_OUT)/fault
	cp -r rtl $(XCHECK_OUT)/fault/rtl
	patch -s -d $(XCHECK_OUT)/fault -p1 < $(XCHECK_FAULT)
	XCHECK_CORE=$(XCHECK_CORE) scripts/xcheck/run_xcheck.sh $(XCHECK_OUT)/fault/rtl $(XCHECK_OUT)/fault/run; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^XCHECK FAIL: $(XCHECK_FAULT_PORT) is" $(XCHECK_OUT)/fault/run/run.log; then \
	  echo "check-xprop-fault: the check failed on $(XCHECK_FAULT_PORT) as expected"; \
	else \
	  echo "check-xprop-fault: FAIL, expected the check to report $(XCHECK_FAULT_PORT) (check exit $$status)"; \
	  exit 1; \
	fi
