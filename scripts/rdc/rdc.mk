# Reset-domain crossings of the RTL. Yosys reads the design twice, once with
# its hierarchy for register names and once flattened to single-bit cells.
# RDC_TREE is the folder that holds rtl/.
RDC_OUT ?= build/rdc
RDC_TREE ?= .
RDC_CELLS := scripts/rdc/rxdma_rdc_cells.sv

.PHONY: check-rdc

check-rdc:
	@mkdir -p $(RDC_OUT); \
	rtl=$$(python3 -c "import json; print(' '.join('$(RDC_TREE)/' + f for f in json.load(open('design.json'))['files']))"); \
	if ! yosys -q -l $(RDC_OUT)/hierarchy.log -p "read_slang --keep-hierarchy $$rtl $(RDC_CELLS) --top rxdma; \
	    hierarchy -top rxdma; write_json $(RDC_OUT)/rxdma_hierarchy.json" > /dev/null 2>&1 \
	  || ! yosys -q -l $(RDC_OUT)/flat.log -p "read_slang $$rtl $(RDC_CELLS) --top rxdma; chformal -remove; \
	    hierarchy -top rxdma; proc; flatten; memory -nomap; memory_map; opt_clean; techmap; opt_clean; \
	    write_json $(RDC_OUT)/rxdma_flat.json" > /dev/null 2>&1; then \
	  echo "check-rdc: Yosys did not read the RTL (see $(RDC_OUT)/*.log)"; \
	  echo "RDC FAIL: no netlist"; \
	  exit 1; \
	fi; \
	waivers=""; \
	if [ -f scripts/rdc/waivers.txt ]; then waivers="--waivers scripts/rdc/waivers.txt"; fi; \
	python3 scripts/rdc/reset_crossings.py $$waivers $(RDC_OUT)/rxdma_hierarchy.json $(RDC_OUT)/rxdma_flat.json \
	  > $(RDC_OUT)/report.txt 2>&1; \
	status=$$?; \
	cat $(RDC_OUT)/report.txt; \
	if [ $$status -ne 0 ] && ! grep -q "^RDC FAIL" $(RDC_OUT)/report.txt; then echo "RDC FAIL: the analysis stopped"; fi; \
	exit $$status

# Passes only when the check fails on a copy whose fetch_valid is cleared by
# the core reset asynchronously again, and names that register.
RDC_FAULT := tests/faults/rdc_fetch_valid_async.patch

.PHONY: check-rdc-fault

check-rdc-fault:
	@rm -rf $(RDC_OUT)/fault; \
	mkdir -p $(RDC_OUT)/fault; \
	cp -r rtl $(RDC_OUT)/fault/rtl; \
	patch -s -d $(RDC_OUT)/fault -p1 < $(RDC_FAULT) || exit 1; \
	$(MAKE) --no-print-directory -f scripts/rdc/rdc.mk check-rdc RDC_TREE=$(RDC_OUT)/fault RDC_OUT=$(RDC_OUT)/fault/run > /dev/null; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^RDC FAIL" $(RDC_OUT)/fault/run/report.txt && \
	    grep -q "u_sgl_cache.fetch_valid" $(RDC_OUT)/fault/run/report.txt; then \
	  echo "check-rdc-fault: the check failed on the asynchronous fetch_valid as expected"; \
	else \
	  echo "check-rdc-fault: FAIL, expected the check to report fetch_valid (check exit $$status)"; \
	  exit 1; \
	fi
