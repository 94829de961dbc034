# Formal proofs (SymbiYosys) and their failure on seeded faults
PROOF_OUT ?= build/proofs
PROOF_NAMES := sgl_cache translator scan_tie replay tag_sweep context_sweep read_pick replay_cursor \
               lookup_cursor park_fetch active_behind ahead_tried held_queue ahead_place

# The proofs run on a copy of the RTL in which every clock gate is a clock
# enable, because the formal cell model passes the clock straight through.
# $(1): tree
define proof_enables
sed -i -f proofs/clock_enable.sed $(1)/rtl/*.sv
endef

# Each fault is a patch to the RTL and the proof that must fail on it.
PROOF_FAULTS := probe_without_window:sgl_cache inject_in_fill_probe:sgl_cache c4_line_kept:sgl_cache \
                bank_read_without_slot:sgl_cache c5_valid_held:sgl_cache translator_state_reset:translator \
                scan_out_untied:scan_tie replay_older_ignored:replay lookup_miss_unusable:tag_sweep \
                start_in_sweep:context_sweep read_pick_allocation_hold:read_pick \
                replay_last_exchange_kept:replay_cursor lookup_last_cursor_ignored:lookup_cursor \
                park_request_first_cycle:park_fetch park_compare_unallocated:park_fetch \
                behind_kept_on_select:active_behind read_ahead_miss_kept_on_select:ahead_tried \
                read_ahead_past_depth:ahead_tried lead_kept_on_end:ahead_tried saved_count_without_take:ahead_tried \
                saved_step_after_context_read:ahead_tried \
                queue_pin_while_held:held_queue queue_second_hit_kept_while_held:held_queue \
                read_place_kept_on_drop:ahead_place join_carry_out_ignored:ahead_place

# Translator against its version before the step decisions were made per
# payload source and the host address took a load enable of its own,
# renamed rxdma_translator_frozen and taken from git. Every output and
# register must agree in every cycle from reset. Each fault must fail it.
# The translator equals that copy only up to 2f62e69. From the next change
# on, a frame takes the next entry in its activation and the walk steps
# over passed entries one a cycle, so the cycles differ and the proof fails.
TRANSLATOR_SOURCE_FROZEN := 18e2e80a6dd28b0754954174d4e46f0c30c5232b
TRANSLATOR_SOURCE_OUT = $(PROOF_OUT)/translator_source
TRANSLATOR_SOURCE_FAULTS := emit_source_swapped context_late_step_swapped host_load_without_direct_step

# $(1): tree, $(2): fault patch or nothing, $(3): task
define translator_source_tree
rm -rf $(1); \
mkdir -p $(1)/frozen; \
cp -r rtl proofs $(1)/; \
git show $(TRANSLATOR_SOURCE_FROZEN):rtl/rxdma_translator.sv > $(1)/frozen/rxdma_translator_frozen.sv || exit 1; \
sed -i 's/^module rxdma_translator$$/module rxdma_translator_frozen/' $(1)/frozen/rxdma_translator_frozen.sv; \
grep -q "^module rxdma_translator_frozen$$" $(1)/frozen/rxdma_translator_frozen.sv || { echo "translator_source: no frozen translator"; exit 1; }; \
if [ -n "$(2)" ]; then patch -s -d $(1) -p1 -i $(CURDIR)/$(2) || { echo "translator_source: $(2) does not apply"; exit 1; }; fi; \
(cd $(1) && sby -f -d run proofs/translator_source_equiv.sby $(3) > run.log 2>&1); \
code=$$?
endef

# Core against its run 84 version (05ed6d6), renamed rxdma_core_frozen. The
# units are cut in both copies: their outputs are assumed equal and their
# inputs, the core's outputs and its registers must agree in every cycle.
CORE_FROZEN := 05ed6d6
CORE_EQUIV_OUT = $(PROOF_OUT)/core_equiv

# $(1): tree, $(2): fault patch or nothing, $(3): task
define core_equiv_tree
rm -rf $(1); \
mkdir -p $(1)/frozen; \
cp -r rtl proofs $(1)/; \
git show $(CORE_FROZEN):rtl/rxdma_core.sv > $(1)/frozen/rxdma_core_frozen.sv || exit 1; \
sed -i 's/^module rxdma_core$$/module rxdma_core_frozen/' $(1)/frozen/rxdma_core_frozen.sv; \
grep -q "^module rxdma_core_frozen$$" $(1)/frozen/rxdma_core_frozen.sv || { echo "core_equiv: no frozen core"; exit 1; }; \
if [ -n "$(2)" ]; then patch -s -d $(1) -p1 -i $(CURDIR)/$(2) || { echo "core_equiv: $(2) does not apply"; exit 1; }; fi; \
$(call proof_enables,$(1)); \
sed -i -f proofs/clock_enable.sed $(1)/frozen/rxdma_core_frozen.sv; \
(cd $(1) && sby -f -d run proofs/core_equiv.sby $(3) > run.log 2>&1); \
code=$$?
endef

.PHONY: proofs proofs-fault

# Passes only when every proof passes. A failed, undecided or broken run fails.
proofs:
	@mkdir -p $(PROOF_OUT); \
	tree=$(PROOF_OUT)/tree; \
	rm -rf $$tree; \
	mkdir -p $$tree; \
	cp -r rtl proofs $$tree/; \
	$(call proof_enables,$$tree); \
	status=0; \
	for name in $(PROOF_NAMES); do \
	  (cd $$tree && sby -f -d $(abspath $(PROOF_OUT))/$$name proofs/$$name.sby) > $(PROOF_OUT)/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "DONE (PASS" $(PROOF_OUT)/$$name.log; then \
	    echo "proofs: $$name passed"; \
	  else \
	    echo "proofs: $$name FAILED (sby exit $$code, see $(PROOF_OUT)/$$name.log)"; \
	    grep "summary:" $(PROOF_OUT)/$$name.log | grep -v "Elapsed"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Passes only when every proof fails on its fault with a counterexample to one
# of its own properties, not on an error or an undecided run.
proofs-fault:
	@mkdir -p $(PROOF_OUT)/fault; \
	status=0; \
	for pair in $(PROOF_FAULTS); do \
	  fault=$${pair%%:*}; \
	  name=$${pair##*:}; \
	  tree=$(PROOF_OUT)/fault/$$fault; \
	  rm -rf $$tree; \
	  mkdir -p $$tree; \
	  cp -r rtl proofs $$tree/; \
	  if ! patch -s -d $$tree -p1 < proofs/faults/$$fault.patch; then \
	    echo "proofs-fault: $$fault does not apply to the RTL"; \
	    status=1; \
	    continue; \
	  fi; \
	  $(call proof_enables,$$tree); \
	  (cd $$tree && sby -f -d run proofs/$$name.sby > run.log 2>&1); \
	  code=$$?; \
	  if [ $$code -eq 2 ] && grep -q "failed assertion .* at rxdma_\(sgl_cache_props\|translator_props\|scan_tie\|replay_check\|tag_sweep_props\|context_sweep_check\|read_pick_props\|park_fetch_props\|active_behind_props\|ahead_tried_props\|held_queue_props\|ahead_place_props\)\.sv" $$tree/run.log; then \
	    echo "proofs-fault: $$name failed on $$fault as expected"; \
	    grep "failed assertion" $$tree/run.log | head -1; \
	  else \
	    echo "proofs-fault: FAIL, $$name did not fail on $$fault (sby exit $$code, see $$tree/run.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Translator against its version before the timing rework of the frame
# choice, renamed rxdma_translator_frozen and taken from git. The proof and
# its fault run in a tree of their own, since the frozen copy is generated.
TRANSLATOR_FROZEN := 456d5d8bf8ea6d82b99e79e89f72845f6cc52500
TRANSLATOR_EQUIV_OUT = $(PROOF_OUT)/translator_equiv

# $(1): tree, $(2): fault patch or nothing
define translator_equiv_tree
rm -rf $(1); \
mkdir -p $(1)/frozen; \
cp -r rtl proofs $(1)/; \
git show $(TRANSLATOR_FROZEN):rtl/rxdma_translator.sv > $(1)/frozen/rxdma_translator_frozen.sv || exit 1; \
sed -i 's/^module rxdma_translator$$/module rxdma_translator_frozen/' $(1)/frozen/rxdma_translator_frozen.sv; \
grep -q "^module rxdma_translator_frozen$$" $(1)/frozen/rxdma_translator_frozen.sv || { echo "proof-translator-equiv: no frozen translator"; exit 1; }; \
if [ -n "$(2)" ]; then patch -s -d $(1) -p1 -i $(CURDIR)/$(2) || { echo "proof-translator-equiv: $(2) does not apply"; exit 1; }; fi; \
(cd $(1) && sby -f -d run proofs/translator_equiv.sby > run.log 2>&1); \
code=$$?
endef

.PHONY: proof-translator-equiv proof-translator-equiv-fault

# Passes only on a proof by k-induction. A failed, undecided or broken run fails.
proof-translator-equiv:
	@$(call translator_equiv_tree,$(TRANSLATOR_EQUIV_OUT)/tree,); \
	if [ $$code -eq 0 ] && grep -q "successful proof by k-induction" $(TRANSLATOR_EQUIV_OUT)/tree/run.log \
	   && grep -q "DONE (PASS" $(TRANSLATOR_EQUIV_OUT)/tree/run.log; then \
	  echo "proof-translator-equiv: passed"; \
	else \
	  echo "proof-translator-equiv: FAILED (sby exit $$code, see $(TRANSLATOR_EQUIV_OUT)/tree/run.log)"; \
	  grep "summary:" $(TRANSLATOR_EQUIV_OUT)/tree/run.log | grep -v "Elapsed"; \
	  exit 1; \
	fi

# Passes only when the proof fails on the seeded difference with a
# counterexample to the miter's own assertions.
proof-translator-equiv-fault:
	@$(call translator_equiv_tree,$(TRANSLATOR_EQUIV_OUT)/fault,proofs/faults/translator_flush_replay_select.patch); \
	if [ $$code -eq 2 ] && grep -q "failed assertion .* at rxdma_translator_equiv\.sv" $(TRANSLATOR_EQUIV_OUT)/fault/run.log; then \
	  echo "proof-translator-equiv-fault: failed on translator_flush_replay_select as expected"; \
	  grep "failed assertion" $(TRANSLATOR_EQUIV_OUT)/fault/run.log | head -1; \
	else \
	  echo "proof-translator-equiv-fault: FAIL, the proof did not fail on translator_flush_replay_select (sby exit $$code, see $(TRANSLATOR_EQUIV_OUT)/fault/run.log)"; \
	  exit 1; \
	fi

# Equivalence of the changed units with the frozen RTL. Both copies see the
# clock gates as clock enables, and the frozen copy is taken from git.
FROZEN_RTL ?= 6602fbc6f9c2bc0025d567e9cd48a9a8e607fd95
# The SGL cache equalled the frozen RTL until 84c6008, which serves a parked
# line request a cycle later; park_fetch in make proofs covers that path.
EQUIV_UNITS := intake
EQUIV_FAULTS := window_scan_load:intake

.PHONY: proof-units-equiv proof-units-equiv-fault

# $(1) RTL folder, $(2) output folder, $(3) unit
define equiv_sources
mkdir -p $(2) && \
sed -f proofs/clock_enable.sed $(1)/rxdma_$(3).sv > $(2)/rxdma_$(3).sv && \
git -C $(CURDIR) show $(FROZEN_RTL):rtl/rxdma_$(3).sv | sed -f proofs/clock_enable.sed \
  -e "s/^module rxdma_$(3)\b/module rxdma_$(3)_frozen/" > $(2)/rxdma_$(3)_frozen.sv && \
grep -q "^module rxdma_$(3)_frozen" $(2)/rxdma_$(3)_frozen.sv && \
! grep -q 'posedge [a-z_]*_clk\[' $(2)/rxdma_$(3).sv $(2)/rxdma_$(3)_frozen.sv
endef

proof-units-equiv:
	@status=0; \
	for unit in $(EQUIV_UNITS); do \
	  dir=$(PROOF_OUT)/equiv/$$unit; \
	  rm -rf $$dir; \
	  if ! ( $(call equiv_sources,rtl,$$dir/sources,$${unit}) ); then \
	    echo "proof-units-equiv: $$unit FAILED, sources not prepared"; \
	    status=1; \
	    continue; \
	  fi; \
	  EQUIV_SOURCES=$$dir/sources sby -f -d $$dir/run proofs/$${unit}_equiv.sby > $$dir/run.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "DONE (PASS" $$dir/run.log; then \
	    echo "proof-units-equiv: $$unit equals the frozen RTL"; \
	  else \
	    echo "proof-units-equiv: $$unit FAILED (sby exit $$code, see $$dir/run.log)"; \
	    grep "summary:\|failed assertion" $$dir/run.log | grep -v "Elapsed" | head -5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Passes only when every equivalence fails on its fault with a failed
# assertion of its miter.
proof-units-equiv-fault:
	@status=0; \
	for pair in $(EQUIV_FAULTS); do \
	  fault=$${pair%%:*}; \
	  unit=$${pair##*:}; \
	  tree=$(PROOF_OUT)/equiv/fault/$$fault; \
	  rm -rf $$tree; \
	  mkdir -p $$tree; \
	  cp -r rtl $$tree/; \
	  if ! patch -s -d $$tree -p1 < proofs/faults/$$fault.patch; then \
	    echo "proof-units-equiv-fault: $$fault does not apply to the RTL"; \
	    status=1; \
	    continue; \
	  fi; \
	  if ! ( $(call equiv_sources,$$tree/rtl,$$tree/sources,$${unit}) ); then \
	    echo "proof-units-equiv-fault: $$fault, sources not prepared"; \
	    status=1; \
	    continue; \
	  fi; \
	  EQUIV_SOURCES=$$tree/sources sby -f -d $$tree/run proofs/$${unit}_equiv.sby > $$tree/run.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 2 ] && grep -q "failed assertion .* at rxdma_$${unit}_equiv\.sv" $$tree/run.log; then \
	    echo "proof-units-equiv-fault: $$unit failed on $$fault as expected"; \
	    grep "failed assertion" $$tree/run.log | head -1; \
	  else \
	    echo "proof-units-equiv-fault: FAIL, $$unit did not fail on $$fault (sby exit $$code, see $$tree/run.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The read pick with the valid bit of an allocating cycle's pick stuck low
# (read_pick_allocation_hold): reads still start from the lowest waiting
# entry, and are held only in the cycle after an allocation. The fault adds
# the pick that ignores allocations.
READ_PICK_HOLD_OUT = $(PROOF_OUT)/read_pick_hold

# $(1): tree, $(2): extra patch or nothing
define read_pick_hold_tree
rm -rf $(1); \
mkdir -p $(1); \
cp -r rtl proofs $(1)/; \
patch -s -d $(1) -p1 < proofs/faults/read_pick_allocation_hold.patch || { echo "proof-read-pick-hold: the stuck pick does not apply"; exit 1; }; \
if [ -n "$(2)" ]; then patch -s -d $(1) -p1 -i $(CURDIR)/$(2) || { echo "proof-read-pick-hold: $(2) does not apply"; exit 1; }; fi; \
$(call proof_enables,$(1)); \
(cd $(1) && sby -f -d run proofs/read_pick_hold.sby > run.log 2>&1); \
code=$$?
endef

.PHONY: proof-read-pick-hold proof-read-pick-hold-fault

proof-read-pick-hold:
	@$(call read_pick_hold_tree,$(READ_PICK_HOLD_OUT)/tree,); \
	if [ $$code -eq 0 ] && grep -q "DONE (PASS" $(READ_PICK_HOLD_OUT)/tree/run.log; then \
	  echo "proof-read-pick-hold: passed"; \
	else \
	  echo "proof-read-pick-hold: FAILED (sby exit $$code, see $(READ_PICK_HOLD_OUT)/tree/run.log)"; \
	  grep "summary:" $(READ_PICK_HOLD_OUT)/tree/run.log | grep -v "Elapsed"; \
	  exit 1; \
	fi

proof-read-pick-hold-fault:
	@$(call read_pick_hold_tree,$(READ_PICK_HOLD_OUT)/fault,proofs/faults/pick_without_allocate.patch); \
	if [ $$code -eq 2 ] && grep -q "failed assertion .* at rxdma_read_pick_props\.sv" $(READ_PICK_HOLD_OUT)/fault/run.log; then \
	  echo "proof-read-pick-hold-fault: failed on pick_without_allocate as expected"; \
	  grep "failed assertion" $(READ_PICK_HOLD_OUT)/fault/run.log | head -1; \
	else \
	  echo "proof-read-pick-hold-fault: FAIL, the proof did not fail on pick_without_allocate (sby exit $$code, see $(READ_PICK_HOLD_OUT)/fault/run.log)"; \
	  exit 1; \
	fi

# The timing restructures of the translator and the core against their
# versions before them. The translator's proof takes about ten minutes and
# its faults as long again, so these run outside CI, as the other proofs
# against older copies do, and they take the older copies from git.
.PHONY: proof-timing-equiv proof-timing-equiv-fault

proof-timing-equiv:
	@mkdir -p $(PROOF_OUT); \
	status=0; \
	$(call translator_source_tree,$(TRANSLATOR_SOURCE_OUT)/tree,,prove); \
	if [ $$code -eq 0 ] && grep -q "successful proof by k-induction" $(TRANSLATOR_SOURCE_OUT)/tree/run.log \
	   && grep -q "DONE (PASS" $(TRANSLATOR_SOURCE_OUT)/tree/run.log; then \
	  echo "proof-timing-equiv: translator_source passed"; \
	else \
	  echo "proof-timing-equiv: translator_source FAILED (sby exit $$code, see $(TRANSLATOR_SOURCE_OUT)/tree/run.log)"; \
	  grep "summary:" $(TRANSLATOR_SOURCE_OUT)/tree/run.log | grep -v "Elapsed"; \
	  status=1; \
	fi; \
	$(call core_equiv_tree,$(CORE_EQUIV_OUT)/tree,,prove); \
	if [ $$code -eq 0 ] && grep -q "successful proof by k-induction" $(CORE_EQUIV_OUT)/tree/run.log \
	   && grep -q "DONE (PASS" $(CORE_EQUIV_OUT)/tree/run.log; then \
	  echo "proof-timing-equiv: core_equiv passed"; \
	else \
	  echo "proof-timing-equiv: core_equiv FAILED (sby exit $$code, see $(CORE_EQUIV_OUT)/tree/run.log)"; \
	  grep "summary:" $(CORE_EQUIV_OUT)/tree/run.log | grep -v "Elapsed"; \
	  status=1; \
	fi; \
	exit $$status

proof-timing-equiv-fault:
	@mkdir -p $(PROOF_OUT)/fault; \
	status=0; \
	for fault in $(TRANSLATOR_SOURCE_FAULTS); do \
	  $(call translator_source_tree,$(TRANSLATOR_SOURCE_OUT)/fault/$$fault,proofs/faults/$$fault.patch,fault); \
	  if [ $$code -eq 2 ] && grep -q "failed assertion .* at rxdma_translator_source_equiv\.sv" $(TRANSLATOR_SOURCE_OUT)/fault/$$fault/run.log; then \
	    echo "proof-timing-equiv-fault: translator_source failed on $$fault as expected"; \
	    grep "failed assertion" $(TRANSLATOR_SOURCE_OUT)/fault/$$fault/run.log | head -1; \
	  else \
	    echo "proof-timing-equiv-fault: FAIL, translator_source did not fail on $$fault (sby exit $$code, see $(TRANSLATOR_SOURCE_OUT)/fault/$$fault/run.log)"; \
	    status=1; \
	  fi; \
	done; \
	$(call core_equiv_tree,$(CORE_EQUIV_OUT)/fault,proofs/faults/reset_drop_cut_ignored.patch,fault); \
	if [ $$code -eq 2 ] && grep -q "failed assertion .* at rxdma_core_equiv\.sv" $(CORE_EQUIV_OUT)/fault/run.log; then \
	  echo "proof-timing-equiv-fault: core_equiv failed on reset_drop_cut_ignored as expected"; \
	  grep "failed assertion" $(CORE_EQUIV_OUT)/fault/run.log | head -1; \
	else \
	  echo "proof-timing-equiv-fault: FAIL, core_equiv did not fail on reset_drop_cut_ignored (sby exit $$code, see $(CORE_EQUIV_OUT)/fault/run.log)"; \
	  status=1; \
	fi; \
	exit $$status

# Translator against its version before the hold register kept only the line
# and index of the held frame's context (6ec0ee2), renamed
# rxdma_translator_frozen and taken from git. Every output and register must
# agree in every cycle from reset, except the active context's other fields
# while the held frame's context read is outstanding, where the miter shows
# that no neighbour reads them. Runs outside CI, as the other proofs against
# older copies do.
TRANSLATOR_AREA_FROZEN := 6ec0ee260f884a84fefb55fb2790e5702250c714
TRANSLATOR_AREA_OUT = $(PROOF_OUT)/translator_area
TRANSLATOR_AREA_FAULTS := held_line_not_restored

# $(1): tree, $(2): fault patch or nothing, $(3): task
define translator_area_tree
rm -rf $(1); \
mkdir -p $(1)/frozen; \
cp -r rtl proofs $(1)/; \
git show $(TRANSLATOR_AREA_FROZEN):rtl/rxdma_translator.sv > $(1)/frozen/rxdma_translator_frozen.sv || exit 1; \
sed -i 's/^module rxdma_translator$$/module rxdma_translator_frozen/' $(1)/frozen/rxdma_translator_frozen.sv; \
grep -q "^module rxdma_translator_frozen$$" $(1)/frozen/rxdma_translator_frozen.sv || { echo "translator_area: no frozen translator"; exit 1; }; \
if [ -n "$(2)" ]; then patch -s -d $(1) -p1 -i $(CURDIR)/$(2) || { echo "translator_area: $(2) does not apply"; exit 1; }; fi; \
(cd $(1) && sby -f -d run proofs/translator_area_equiv.sby $(3) > run.log 2>&1); \
code=$$?
endef

.PHONY: proof-translator-area proof-translator-area-fault

# Passes only on a proof by k-induction. A failed, undecided or broken run fails.
proof-translator-area:
	@mkdir -p $(PROOF_OUT); \
	$(call translator_area_tree,$(TRANSLATOR_AREA_OUT)/tree,,prove); \
	if [ $$code -eq 0 ] && grep -q "successful proof by k-induction" $(TRANSLATOR_AREA_OUT)/tree/run.log \
	   && grep -q "DONE (PASS" $(TRANSLATOR_AREA_OUT)/tree/run.log; then \
	  echo "proof-translator-area: passed"; \
	else \
	  echo "proof-translator-area: FAILED (sby exit $$code, see $(TRANSLATOR_AREA_OUT)/tree/run.log)"; \
	  grep "summary:" $(TRANSLATOR_AREA_OUT)/tree/run.log | grep -v "Elapsed"; \
	  exit 1; \
	fi

# Passes only when the proof fails on every fault with a counterexample to
# the miter's own assertions.
proof-translator-area-fault:
	@mkdir -p $(PROOF_OUT)/fault; \
	status=0; \
	for fault in $(TRANSLATOR_AREA_FAULTS); do \
	  $(call translator_area_tree,$(TRANSLATOR_AREA_OUT)/fault/$$fault,proofs/faults/$$fault.patch,fault); \
	  if [ $$code -eq 2 ] && grep -q "failed assertion .* at rxdma_translator_area_equiv\.sv" $(TRANSLATOR_AREA_OUT)/fault/$$fault/run.log; then \
	    echo "proof-translator-area-fault: failed on $$fault as expected"; \
	    grep "failed assertion" $(TRANSLATOR_AREA_OUT)/fault/$$fault/run.log | head -1; \
	  else \
	    echo "proof-translator-area-fault: FAIL, the proof did not fail on $$fault (sby exit $$code, see $(TRANSLATOR_AREA_OUT)/fault/$$fault/run.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Translator against its version before contexts entered with their zero
# field cleared (367f8fc), renamed rxdma_translator_frozen and taken from
# git. Every output and register must agree in every cycle from reset, the
# contexts without their zero field, which no unit reads. Runs outside CI, as
# the other proofs against older copies do.
TRANSLATOR_ZERO_FROZEN := 367f8fceac1026e419e80a046dce841f3e66dc45
TRANSLATOR_ZERO_OUT = $(PROOF_OUT)/translator_zero
TRANSLATOR_ZERO_FAULTS := zero_clear_takes_error

# $(1): tree, $(2): fault patch or nothing, $(3): task
define translator_zero_tree
rm -rf $(1); \
mkdir -p $(1)/frozen; \
cp -r rtl proofs $(1)/; \
git show $(TRANSLATOR_ZERO_FROZEN):rtl/rxdma_translator.sv > $(1)/frozen/rxdma_translator_frozen.sv || exit 1; \
sed -i 's/^module rxdma_translator$$/module rxdma_translator_frozen/' $(1)/frozen/rxdma_translator_frozen.sv; \
grep -q "^module rxdma_translator_frozen$$" $(1)/frozen/rxdma_translator_frozen.sv || { echo "translator_zero: no frozen translator"; exit 1; }; \
if [ -n "$(2)" ]; then patch -s -d $(1) -p1 -i $(CURDIR)/$(2) || { echo "translator_zero: $(2) does not apply"; exit 1; }; fi; \
(cd $(1) && sby -f -d run proofs/translator_zero_equiv.sby $(3) > run.log 2>&1); \
code=$$?
endef

.PHONY: proof-translator-zero proof-translator-zero-fault

# Passes only on a proof by k-induction. A failed, undecided or broken run fails.
proof-translator-zero:
	@mkdir -p $(PROOF_OUT); \
	$(call translator_zero_tree,$(TRANSLATOR_ZERO_OUT)/tree,,prove); \
	if [ $$code -eq 0 ] && grep -q "successful proof by k-induction" $(TRANSLATOR_ZERO_OUT)/tree/run.log \
	   && grep -q "DONE (PASS" $(TRANSLATOR_ZERO_OUT)/tree/run.log; then \
	  echo "proof-translator-zero: passed"; \
	else \
	  echo "proof-translator-zero: FAILED (sby exit $$code, see $(TRANSLATOR_ZERO_OUT)/tree/run.log)"; \
	  grep "summary:" $(TRANSLATOR_ZERO_OUT)/tree/run.log | grep -v "Elapsed"; \
	  exit 1; \
	fi

# Passes only when the proof fails on every fault with a counterexample to
# the miter's own assertions.
proof-translator-zero-fault:
	@mkdir -p $(PROOF_OUT)/fault; \
	status=0; \
	for fault in $(TRANSLATOR_ZERO_FAULTS); do \
	  $(call translator_zero_tree,$(TRANSLATOR_ZERO_OUT)/fault/$$fault,proofs/faults/$$fault.patch,fault); \
	  if [ $$code -eq 2 ] && grep -q "failed assertion .* at rxdma_translator_zero_equiv\.sv" $(TRANSLATOR_ZERO_OUT)/fault/$$fault/run.log; then \
	    echo "proof-translator-zero-fault: failed on $$fault as expected"; \
	    grep "failed assertion" $(TRANSLATOR_ZERO_OUT)/fault/$$fault/run.log | head -1; \
	  else \
	    echo "proof-translator-zero-fault: FAIL, the proof did not fail on $$fault (sby exit $$code, see $(TRANSLATOR_ZERO_OUT)/fault/$$fault/run.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Crossing FIFO against its version before the read places were selected
# by an AND-OR under a one-hot decode (33a5e26), renamed
# rxdma_cdc_fifo_frozen and taken from git. The descriptor, request and
# completion shapes start from any state the two copies share, and every
# output and register must agree in every cycle. Runs outside CI, as the
# other proofs against older copies do.
FIFO_READ_FROZEN := 33a5e263875f82b04265638dd423d9298e97d203
FIFO_READ_OUT = $(PROOF_OUT)/fifo_read
FIFO_READ_FAULTS := head_last_place_dropped retired_select_on_fetch

# $(1): tree, $(2): fault patch or nothing, $(3): task
define fifo_read_tree
rm -rf $(1); \
mkdir -p $(1)/frozen; \
cp -r rtl proofs $(1)/; \
git show $(FIFO_READ_FROZEN):rtl/rxdma_cdc_fifo.sv > $(1)/frozen/rxdma_cdc_fifo_frozen.sv || exit 1; \
sed -i 's/^module rxdma_cdc_fifo #($$/module rxdma_cdc_fifo_frozen #(/' $(1)/frozen/rxdma_cdc_fifo_frozen.sv; \
grep -q "^module rxdma_cdc_fifo_frozen #($$" $(1)/frozen/rxdma_cdc_fifo_frozen.sv || { echo "fifo_read: no frozen FIFO"; exit 1; }; \
if [ -n "$(2)" ]; then patch -s -d $(1) -p1 -i $(CURDIR)/$(2) || { echo "fifo_read: $(2) does not apply"; exit 1; }; fi; \
(cd $(1) && sby -f -d run proofs/fifo_read_equiv.sby $(3) > run.log 2>&1); \
code=$$?
endef

.PHONY: proof-fifo-read proof-fifo-read-fault

# Passes only on a proof by k-induction. A failed, undecided or broken run fails.
proof-fifo-read:
	@mkdir -p $(PROOF_OUT); \
	$(call fifo_read_tree,$(FIFO_READ_OUT)/tree,,prove); \
	if [ $$code -eq 0 ] && grep -q "successful proof by k-induction" $(FIFO_READ_OUT)/tree/run.log \
	   && grep -q "DONE (PASS" $(FIFO_READ_OUT)/tree/run.log; then \
	  echo "proof-fifo-read: passed"; \
	else \
	  echo "proof-fifo-read: FAILED (sby exit $$code, see $(FIFO_READ_OUT)/tree/run.log)"; \
	  grep "summary:" $(FIFO_READ_OUT)/tree/run.log | grep -v "Elapsed"; \
	  exit 1; \
	fi

# Passes only when the proof fails on every fault with a counterexample to
# the miter's own assertions.
proof-fifo-read-fault:
	@mkdir -p $(PROOF_OUT)/fault; \
	status=0; \
	for fault in $(FIFO_READ_FAULTS); do \
	  $(call fifo_read_tree,$(FIFO_READ_OUT)/fault/$$fault,proofs/faults/$$fault.patch,fault); \
	  if [ $$code -eq 2 ] && grep -q "failed assertion .* at rxdma_fifo_read_equiv\.sv" $(FIFO_READ_OUT)/fault/$$fault/run.log; then \
	    echo "proof-fifo-read-fault: failed on $$fault as expected"; \
	    grep "failed assertion" $(FIFO_READ_OUT)/fault/$$fault/run.log | head -1; \
	  else \
	    echo "proof-fifo-read-fault: FAIL, the proof did not fail on $$fault (sby exit $$code, see $(FIFO_READ_OUT)/fault/$$fault/run.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
