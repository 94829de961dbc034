# rxdma: receive DMA engine of a dual-port 4GFC HBA

`rxdma` takes received Fibre Channel frames from the FC-2 layer of a dual-port
4GFC avionics HBA, translates each payload byte's relative offset to a host
address through the per-exchange scatter-gather list, and writes the payload to
host memory through a PCIe Gen1 x4 core. It is one flat block in IHP SG13G2,
with 14 kit SRAMs, a 133 MHz core clock and a 125 MHz PCIe clock. Revision A0 is
the base design; revision B0, a functional ECO on the routed A0 layout, is
made by a script on that layout and is not signed off either.

![Floorplan](runs/floorplan.png)

Floorplan of run 48 (commit a801130, `make signoff` on a clean checkout),
drawn from its final database by `make floorplan-image`. The 14 SRAMs
(grey) stand in four stacks of facing pairs around their channels
(hatched), with the spine between the wings and the through-bus corridor
(darker) in its middle. Cells are light grey and the TopMetal1 stripes
pink. Pins: frame stream and configuration port green and scan purple on
the west edge, PCIe links orange on the east, through-bus blue on the
north and south edges. The routed layout of the same run is in
`runs/layout.png` and its global-route congestion in
`runs/congestion_run48.png`.

**Status.** Not signed off. The specification, interface, design review
(both rounds), protocol models, full RTL, testbench and reference model are
in, and every testbench run passes on the RTL and the synthesized netlist.
The RTL was frozen at commit 36b8c26 and has changed since for two failing
directed tests and for routed timing paths (see RTL freeze). `make signoff`
rebuilds the block from a clean checkout, places it on the designed
floorplan, builds the clock tree, routes it globally and in detail, fills
it, writes the GDS and the hand-off views, runs the project's own checks
and the whole sign-off, and then makes revision B0 on the routed A0
database, checks it and signs it off. The last run from a clean checkout
is run 61 (commit c68e4a0, record 24), made by the steps of `make signoff`
with six threads up to the clock tree and eight after it. Its A0
sign-off passes the function checks, equivalence, crossings, grid, IR
drop, power, antennas, port register skew and the die area goal, and
fails on setup (-1.347 ns on 34 endpoints), hold (-0.260 ns at the fast
corner), 33 router shorts with 27 DRC markers and 16 LVS shorts at the tag
channel's west mouth, SRAM pin slew, typical clock slew, and four scan
outputs left without an output delay (fixed since, 648dc18). Its B0 step
stopped in the ECO script, so B0 has no figures from it; the last B0
figures are run 48's. Every miss is listed in `signoff/pending`.

## Targets and results

Function figures come from the sign-off command (`signoff run
signoff/rxdma.toml --only lock,design,bench,mutants`, and `--only coverage`)
on the commits named, and physical figures from the runs recorded in `runs/`
(run number given). A dash means not yet measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Burst intake on hits | at least 1.06 GB/s | 1.064 GB/s | bench, workload run (e05db99) |
| Sustained intake, 20 interleaved exchanges | at least 0.85 GB/s | 0.944 GB/s | bench, workload run (e05db99) |
| Cycles per minimum frame of one exchange | at most 4 | 4.000 | bench, b2b run (e05db99) |
| Hit to translator | at most 8 cycles | assertion held in every run | bench |
| Testbench runs | all pass | 16 of 16 items on 84c6008 and 9a16ed3 (the 12 runs, both scan-mode reset runs), and every extra bench in the mutation check | sign-off bench check |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | 26 of 30 and 16 of 20 on 84c6008 and on 9a16ed3 (survivors 24, 27, 30, 100, 104, 106 and 107; 24, 30, 100, 106 and 107 are proved equivalent and 27 and 104 proved to change only timing that the interface leaves free, by `make proofs`) | mutation check |
| Line and branch coverage | 90% each (from RTL freeze) | 97.1% of lines, 96.2% of branches | coverage check, run 48 (a801130) |
| Cell count | about 32,000 (estimate) | 58,043 logic cells (buffers and ties aside), 12,402 flops; the sign-off size check passes against its ceiling of 96,000 | size check on c3742eb |
| `COALESCE_SLOTS` | 8 to 16 accepted | 8 (nearest 32,000) | `doc/spec/write_path.rst` |
| Starting utilization | 52% | 52.14% | `make check-floorplan`, run 29 |
| Outline | about 1.4:1, long side east-west, die area at most 4,878,300 um2 (frozen) | core 2,589.6 x 1,844.6 um (1.404:1), die 2,609.87 x 1,869.17 um = 4,878,291 um2; the sign-off goals check passes | `make check-floorplan`, run 29; sign-off goals check, run 48 |
| Setup, core_clk 7.518 ns, slow corner | no violation | run 61 (c68e4a0): placement -0.186 ns, tree -0.749 ns, global route -1.275 ns on the estimate; routed and extracted, with no repair after the route: -1.347 ns, 34 of 26,470 endpoints, TNS -11.2 ns in func (`tag_ram1` to `c5_way`). Run 48 (a801130) read -1.645 ns on 866 endpoints, TNS -296.3 ns | sign-off slack check, run 61; record 24 |
| Tag compare to SGL bank address | one cycle | -0.018 ns after placement; -1.40 ns after the global route (`tag_ram1` to `sgl_bank1` A_ADDR[7], the tag clock 0.37 ns after the bank clock) | run 61, record 24 |
| Hold, slow and fast corners | no violation | -0.260 ns at the fast corner on 162 endpoints (`tag_address_q[0]` to `tag_ram1` A_ADDR[0]), -0.152 ns typical on 23, -0.080 ns slow on 4, both modes | sign-off slack check, run 61 |
| Clock skew, SRAM early branch | registers within 0.30 ns of the mean; SRAM lead 0.7 to 0.9 ns slow | run 61: every SRAM lead passes at both corners (0.706 to 0.875 ns slow), 1 miss: a `core_clk` register 0.307 ns from the mean; sign-off port register skew passes (0.322 ns against 0.5); typical clock slew 485.5 ps against 150 on 10 pins | `make check-clocks` and sign-off clocks check, run 61 |
| Port budgets (2.6, 3.6, 4.1 ns) | as specified | in the constraints; worst port path `fc_rx_keep[7]` to `fc_rx_ready`, -0.044 ns after placement | run 29 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 (flow setting, floorplan check) | `make check-floorplan` |
| Power grid | Metal5 and TopMetal1 | Metal5 straps over every SRAM, TopMetal1 stripes | `make check-floorplan` |
| Scan chains | eight, by location, shift | 8 chains (6 of 1,683 to 1,684 core_clk flops, 2 of 1,149 to 1,150 pcie_clk flops), mean hop 23.5 um (limit 60); every chain shifts on run 48's final netlist | `make check-floorplan`, `make check-scan`, run 48 |
| Static IR drop | the block's share, 1.5% per rail (half of the chip's 3%) | 0.17% on `VDD` and 0.16% on `VSS` in run 48 (held then to 3%), with feeds at the crossings of the chip's TopMetal2 stripes; not yet judged by a sign-off run against 1.5% | sign-off ir, grid and power checks, run 48 |
| Global-route overflow in macro channels | zero | run 61: the tag channel is over by 44 after the global route's repairs (Metal3 24, Metal5 16, 4 at its mouths); every other channel has none. Run 48 had none | `make check-channels`, run 61 |
| Macro pins reached without DRC | every pin | run 61: the sign-off's routing check finds 33 shorts and 30 spacing violations, nearly all at the tag channel's west mouth and the spine beside it | sign-off routing check, run 61 |
| DRC, LVS, antennas | clean | run 61: the kit's DRC finds 27 markers (M2.a, M2.b, M3.b, M4.b) at the router's violations; LVS: 16 shorts, the router's; antennas: none | sign-off drc, lvs and antenna checks, run 61 |
| Revision B0 ECO | at most 150 cells | 27 added, none moved (`make b0-check-cells`); the five new flops on the arbiter's A0 leaf and in scan chain 3; frozen, equivalence, bench, goals and the kit's DRC pass; the ECO route added one Metal2 short (`clknet_arbiter_0`) to A0's, so LVS has 5 shorts | `make b0-eco`, B0 checks and sign-off of `signoff/rxdma_b0.toml`, run 48 |

## RTL freeze

The RTL is frozen at commit 36b8c26. Coverage joins CI from this revision.
A later change to `rtl/` needs a reason from a report, a review or a
failing test, named in its commit message. The outline that 52% starting
utilization gives for this netlist is in `doc/spec/floorplan.rst` (Core
size). The RTL has changed since as below. The last seven rows change
function, so the layout of the block must be made again (a new run of the
flow, not an ECO).

| Commit | Unit | Reason | Check |
|---|---|---|---|
| e241beb | intake | directed run `resume_flush` failed (a data frame waiting behind a configuration operation was not counted at a PCIe-reset flush) | the run passes; seeds 1 and 2 are extra benches |
| 456d5d8 | translator | directed bench `rxdma_held_drop_tb` failed (a failure reported in the cycle a held frame resumes was left on the emptied hold) | the bench passes and fails on its seeded fault |
| 2740b9a | translator | run 48's routed paths from `flush_translator` and `queue_count` | `make proof-translator-equiv` (equal to 456d5d8, at commits up to 4ed323f) |
| ac618f5 | intake, SGL cache | run 48's routed paths from `read_pointer` and the fetch table | `make proof-units-equiv` (equal to 6602fbc, at commits up to 4ed323f; the SGL cache until 84c6008) |
| 84c6008 | SGL cache | run 57's global route: the parking unit's line request through the table compares and back (-1.944 ns) | `park_fetch` in `make proofs`; trial 58 (record 22) |
| 9a16ed3 | intake | run 57's tree: `fc_rx_valid` into the window registers (-0.702 ns), made by ac618f5 | `make proof-units-equiv` (equal to 6602fbc wherever the window is valid, at commits up to 4ed323f); trial 59 (record 23) |
| 563cbd5 | context | a second context read started in the cycle the first returned, and a later frame took the other exchange's context | `rxdma_exchange_cases_tb` `+case=context_read` |
| 6db1f20 | translator | an error mark in a frame-load cycle went to the frame loaded, discarding another exchange's replay | `rxdma_exchange_cases_tb` `+case=failed_read*` (five runs) |
| 4db0c1c | intake | a data frame ending a configuration frame in the first flush cycle was not counted in `DROP_RESET` | `rxdma_exchange_cases_tb` `+case=reset_flush` |
| aea5494 | PCIe reader | with every link tag retired, queued line reads waited until a PCIe reset and the block stopped | `rxdma_lost_reads_tb` (two phases) |
| 35764b1 | SGL cache, coalescer | registers cleared asynchronously by one domain's reset fed crossing halves that run on through it | `make check-rdc` and `make check-rdc-fault` |
| 6077d7a | translator, SGL cache | a change of SGL entry cost 9 to 16 cycles on hits | `rxdma_entry_rate_tb`, `rxdma_ahead_miss_tb`; `ahead_tried` in `make proofs` |
| 2045d83 | intake | a data frame cut short in its header at the first flush cycle counted in `DROP_FORMAT` and `DROP_RESET` | `rxdma_exchange_cases_tb` `+case=reset_flush_short`, `+case=reset_flush_ended` |

Each of the benches in the last seven rows failed on the RTL before its
commit and passes after it, and each is an extra bench of both sign-off
configurations. The two equivalence proofs compare a unit with an older
copy of itself, so they hold up to 4ed323f and no longer after the
functional changes above; they stay in the tree outside CI.

## What is open

- Timing of the routed block (records 19 and 21). Run 48 reads -1.645 ns
  in the sign-off, -1.022 ns on the flow's own extraction of the same route
  and -0.865 ns on the global route's estimate. The gap to the sign-off was
  its slow corner, which scales every extracted capacitance by 1.12, and
  the wire values are now scaled by corner. The four register faults of
  run 48's worst paths are fixed in the RTL (record 20). Run 57 then read
  -0.739 ns after the tree and -1.66 ns after the global route's repairs on
  the estimate, with three new classes at the top: the parking unit's line
  request through the SGL cache's table compares and back (-1.944 ns before
  the repair), the one-cycle tag compare to the bank address (-2.466 ns
  before the repair), and the frame stream's valid into the intake's window
  registers (-0.702 ns after the tree, made by the register move of
  ac618f5). The first is now registered in the SGL cache, and the window
  registers no longer wait for the push decision (9a16ed3; no path from
  `fc_rx_valid` among trial 59's worst); the tag compare met at trial 59's
  placement (+0.013 ns) and has no fix beyond it.
- Global route stage. In run 57 the stage's own antenna repair left no
  global route (EST-0005). With the antennas repaired by the project's
  script instead, the incremental route after that script's second setup
  repair left single tracks over beside the SGL line buffers, read -3.851
  ns, and stopped in the antenna repair's route (GRT-0232); in trial 58 the
  same repair stopped inside the router (GRT-0229). The second repair is
  taken out, the antennas are repaired with diodes only and with congestion
  allowed. Trial 58b ran the stage that way to its end at -1.618 ns on the
  estimate, with no antenna violation and no channel overflow (record 22).
- Routed-block repair. `make route-repair` took run 48's route from -1.022
  to -0.814 ns on the unscaled extraction with 4 router violations (trial
  50b). Its antenna step stopped on `DRT-1010` because the database was
  written after the extraction, which rewrites every wire as one ordered
  path that the router's reader misreads at port pins. It is now written
  before the extraction; on the flow's example design that ends the stop,
  but this block has not been through it, so `make signoff` does not run
  the stage.
- Clock tree. The SRAM lead drift after the branch script is found and
  fixed (2cede2b, record 24): the script's last retry moved the register
  mean after its targets were set, and it aimed late arrivals against a
  check that reads the mean of early and late. On run 61's tree every SRAM
  lead passes at both corners and one `core_clk` register is 0.307 ns from
  the mean (limit 0.30). The tag RAM clocks still reach the routed tag
  compare 0.37 ns after the SGL bank clocks. Aiming the tag RAMs ahead of
  the banks (trial 64) took the global route from -1.40 to -0.78 ns but
  broke the fast-corner window of `sgl_bank0/1` (and `sgl_bank2`, which
  shares the tag RAMs' branch net, led too far), and
  moving early gated sub-trees later (trial 62) widened the spread, so
  neither is in the flow. The typical-corner clock slew on the SGL cache's
  line buffers (485.5 ps against 150 in run 61) stays open.
- Tag channel. The flow's 1.0 ns slew limit (c68e4a0) took 0.3 to 0.9 ns
  off the placement and tree estimates, but the global route's repairs put
  more wire buffers into the tag channel (70.9% of it in cells), which then
  overflowed, and run 61's route left its shorts and DRC markers at that
  channel's west mouth. Holding the channel to half its area (trial 63)
  cost the tag compare 1.7 ns at placement and was not taken.
- Revision B0. `make b0-eco` stopped on run 61's database after its held
  route (`u_core.lookup_stall_next has no route in the scratch DEF`). The
  patch moved `lookup_stall`'s D pin to the new logic and left that net
  with its A0 driver and no load, so the held route had nothing to route;
  the script handles neither such a net nor the dead driver yet.
- Hold buffers. The tree stage put 2,049 hold buffers into run 48, 449 of
  them in macro channels; about 1,500 end on scan input pins and 80 on SRAM
  pins. Scan input pins now take a hold margin of 0.03 ns instead of 0.1
  (trial 51: 1,385 buffers; run 57's tree: 1,401). The count is still over
  the plan's budget of about 900.
- Routing and LVS. Run 48's route left 37 router violations and 9 shorts,
  4 of which reach LVS. Two of them sit at the coalescer's slot clock
  gates, where 8 gates, their root buffers and the slot enable logic fill
  a 45 x 35 um window to 92%; padding the gates did not spread them (trial
  53). The kit's DRC deck finds no error.
- Antennas. The route stage's repair leaves 11 nets over the rule, the
  worst at the through-bus output flops (ratio 750.6 on Metal4).
- The translator's assertion that the carry-select host sum equals the
  entry sum (`rtl/rxdma_translator.sv`, line 559) now checks only in the
  cycles that enter an entry (`enter_now`), where the entry, offset and
  start belong to a frame. The four-state reset check reports no error from
  it (1,197 before, all on unknown data of the idle registers). On a scratch
  copy with the low half's carry-in cleared, the assertion fired at 3,184 ns
  in the b2b run.
- `park_bank2/3` clock pins keep 0.38 ns of slew, over the tree script's
  own 0.33 ns aim.
- Mutation survivors on 85028e4: 24, 27, 30 (all) and 100, 104, 106
  (control), so 26 of 30 and 17 of 20 are caught. Mutants 27 and 104 came
  with the timing reworks of the SGL cache's read pick and the translator's
  frame choice, and 110 was set aside by the check's own rule. On a801130
  the survivors were 24, 30, 100, 106 and 110 (28 of 30, 17 of 20). Mutant 6
  (a read's stale mark dropped) is caught by the STATUS read at the end of
  the core-reset run, with a margin of about two cycles between that read
  and the end of the mutant's discard, by reading of the RTL. Mutants 100,
  106 and 110 are proved equivalent by `make proofs` (SymbiYosys,
  `proofs/`), which fails on a failed or undecided proof, and `make
  proofs-fault` shows every proof failing on a seeded fault. The sign-off
  check's own analysis did not decide them on a801130, so they count as
  survivors there. On the tree with the proofs, whose RTL differs only in an
  assertion, its analysis finished for 106 and set it aside as changing only
  a RAM's idle pins, and the bench caught its replacement (28 of 30, 18 of
  20).
  - 110 drops the probe term from the injection block. The lookup stall,
    which is in the same term list, is set in every cycle of the fill's
    probe (k-induction on the SGL cache).
  - 106 loads the fill's line into `c4_line` in every cycle without a slot.
    We prove that a copy loaded that way equals `c4_line` whenever a slot is
    in cycle 4 and in the fill's compare, that every enabled entry read has a
    slot in cycle 4, and that every cycle-5 miss follows one. Those are the
    only places where `c4_line` is read (tag compare, bank way bit,
    `c5_line`, and the table compare of the next cycle).
  - 100 drops the reset of `active_error_end`. We prove that after every
    reset the translator stays idle until its first frame selection, which
    writes the flag, and the flag is read only in DISCARD, FINISH and
    WRITE_BACK.

  The lists of readers in 106 and 100 come from the RTL text, not from the
  proofs. Mutants 24 and 30 have proofs of their own in `make proofs`, on
  the units that their arguments span, with the rest of the block stated as
  assumptions in the property files.
  - 30 leaves the tags as the reset sweep found them. We prove on the
    context unit, translator and parking together that from a reset or
    flush until a context write leaves OP_DRAIN with no flush or sweep since
    its OP_DATA, no lookup is usable, the translator never gets past
    activation, probes nothing, prefetches nothing and opens no record, and
    nothing is pinned while the operation runs. A model of the context
    RAM's valid bits stands in for the RAM. On the SGL cache we prove that
    under those inputs no fetch, fill or prefetch starts in that time, and
    that a line sweep which runs whole clears both ways of every set. The
    line sweep runs inside OP_DRAIN. Until it has run, the stale tags reach
    only the hit, way and entry of frames that activation discards, and
    their pins, which only fills and the line sweep read. The mutant
    therefore changes no port. The composite proof assumes that a flush
    lasts at least three cycles (the crossing control's clear, acknowledge
    and settle states) and that a live start follows a cycle with
    `start_open` (the intake's registered ready).
  - 24 is proved on the translator and parking together, with models of
    the lookup path and of configuration operations. No replay is chosen
    in a cycle in which a frame of its exchange finishes, and that is the
    only cycle in which the mutant's term is used. Before commit 456d5d8
    the proof held only up to the first cycle in which a held frame's
    failed line read was reported as the frame resumed. The failure then
    set `held_drop` after the resume had cleared it, so the flag outlived
    its frame and the next held frame was discarded at its turn. If that
    frame waited behind a parked frame of its exchange, its finish could
    meet a queued replay of the same exchange, which is the mutant's cycle
    (38 cycles after reset on the two units, with frames narrowed to two
    exchanges and one beat). The directed bench
    `tb/directed/rxdma_held_drop_tb.sv` (`make -f tb/directed.mk
    bench-held-drop`) drives that sequence at the ports and failed on the
    frozen RTL in core cycle 1706: the next held frame, whose line was
    good, was discarded, and `DROP_FETCH` read 3 where the counting rules
    give 2. The translator now hands a failure reported in the cycle of the
    resume to the resuming frame and leaves the emptied hold clean. The
    bench passes, its seeded fault (`bench-held-drop-fault`) still fails
    it, and it is among the sign-off's extra benches. The proof now holds
    from every reset with no such limit (`replay` in `make proofs`), and
    its seeded fault still fails it.
  - 27 clears the read pick's valid bit after every cycle that allocates a
    fetch entry, unless that cycle also frees the lowest waiting entry. The
    bit only starts a line read, and it is set again from the table in the
    next cycle without an allocation. A read that would have started in the
    cycle after an allocation therefore starts a cycle later, and
    allocations in consecutive cycles hold it for the whole run, so a read
    allocated meanwhile with a lower tag can go first. This is seen on
    `pcie_rd`, so the mutant is not equivalent. The interface states no
    latency from a miss to its line read and no order among reads, so no
    test can require the earlier cycle. We prove on the SGL cache what still
    holds with the mutant's change applied (`make proof-read-pick-hold`):
    the pick is always the lowest waiting entry, a waiting read starts as
    soon as the request register is empty except in the first cycle of the
    line sweep and in the cycle after an allocation, and it carries its
    entry's tag and line. On the RTL the same proof holds without the
    allocation exception (`read_pick` in `make proofs`), and the mutant's
    change is its seeded fault. The length of a run of allocations is not
    bounded by a proof. A counter of the waiting cycles, with completions
    only for sent reads assumed, did not close by induction at depth 24,
    and PDR did not decide it in five minutes.
  - 104 inverts the exchange match in the usable bit of the queued replay at
    its choice. A replay whose exchange is not the one last written back
    then enters the entry that its lookup read only if that entry equals the
    other exchange's last cursor, and otherwise reads it again through a
    probe of the same line and index. A replay of the exchange last written
    back trusts its stale bit instead of comparing its entry with the last
    cursor. We prove on the translator and parking (`replay_cursor` in `make
    proofs`) that the second case changes nothing, because a queued replay
    of the exchange last written back that is not stale holds the last
    cursor's entry. The proof assumes that a lookup that is not stale
    carries the cursor last written back for its exchange, and that is
    proved on the context unit, translator and parking together
    (`lookup_cursor`, with the reset sweep's counter left free so that
    lookups may start early). It also shows that wherever the mutant's bit
    is set and the translator's is clear, the replay reads its context
    again, which ignores the bit, and by reading of the RTL the bit then
    only pins the replay's own line until activation. What remains is the
    probe, which enters the same entry some cycles later. The interface
    states no latency for a replay, so no test can require the earlier
    cycle. Between the choice and the probe's hit the line is pinned only by
    the replay's park record, and a record parked behind its exchange pins
    nothing. A fill could take the line in those cycles, and the replay
    would then park again, with one more `MISSES` and line read, which the
    interface allows. This case has not been produced in simulation. In the
    testbench's twelve runs the probe case comes at 449 of 539 replay
    choices (a scratch count, not kept), and the runs pass because none of
    them judges when a replay is written. The seeded faults leave
    `last_exchange` unchanged on a write-back (`replay_cursor`) and take the
    cycle-3 cursor from the RAM alone (`lookup_cursor`).
  - 107 is new on 84c6008, where the sign-off's mutation check ran out of
    time in its own analysis of it. Before that commit the check set it
    aside by its own rule. The mutant clears `active_behind` in activation
    when the frame fails its context or generation check, where the RTL
    holds the flag. We prove on the translator alone, from reset with every
    input free, that the flag is clear in every cycle of CTX_READ and
    ACTIVATE (`active_behind` in `make proofs`), so the cleared value equals
    the held one. Every frame selection clears the flag, and only activation
    sets it, as a frame parks behind its exchange. The seeded fault keeps
    the flag across the selection of the next frame
    (`behind_kept_on_select`), and the proof fails on it at step 5. On a
    scratch copy of the translator with the mutant's change, a miter against
    the RTL with this property as a lemma closed by k-induction in about
    four minutes. That miter is not kept.

  The sign-off's mutation check still counts 24, 27, 30, 100, 104 and 106
  as survivors on 85028e4, and 107 as well on 84c6008, because its own analysis decides none of them,
  and 27 and 104 change the timing at the ports.
- The hazard that the injection block guards against is proved absent on
  the SGL cache: no injected probe is in cycle 3 while the fill reads its
  tags, every injected probe reads the tags of its own set, and the fill
  compares its own line. The proof assumes that cycle 3 holds a lookup only
  after cycle 2 held one, as the context unit does. It fails with the stall
  and grant terms removed from the injection block. With the stall term
  alone removed it still holds, because the grant term blocks the grant
  cycle.
- In scan mode, a `pcie_rst_n` pulse alone with the clocks stopped leaves
  the crossings' handshake waiting, and `fc_rx_ready` stays low until
  `pcie_rst_n` is pulsed again with both clocks running (a scratch probe
  in simulation showed it). The interface now requires both pins to be
  pulsed together with the clocks stopped; the bench has no run for this
  case.
- A configuration frame ended by the first beat of a data frame, whose
  header then waits behind the operation in the intake, was not counted in
  `DROP_RESET` when a PCIe-reset flush started there, and the frame was
  later dropped for its exchange. The directed run `+test=resume_flush`
  showed it on the frozen RTL (seeds 1 to 4 failed: `DROP_EXCHANGE` read 1
  and `DROP_RESET` 0, where the counting rules give 0 and 1). The intake now
  counts a waiting data frame with the frame in progress and drops it at the
  flush, and seeds 1 to 4 pass. Seeds 1 and
  2 are among the sign-off's extra benches; `make bench-directed` runs any
  directed case on its own.
- The RTL's tie of `scan_out` to zero is checked by a proof on the whole RTL
  in `make proofs`, which fails with the tie replaced by `scan_in`. The
  testbench still leaves `scan_out` unchecked, because a stitched netlist
  drives it from the last flop of each chain.
- The cell count is about 1.8 times the planned 32,000. Nothing was cut or
  added to move it; the plan's estimate is corrected by the synthesis figure.
- Revision B0. `make b0-eco` makes B0 on the routed A0 database with A0's
  wires held (see `doc/integration.rst`, Revisions), and `make signoff`
  checks it with the project's own B0 checks and signs it off. On run 48
  the ECO added 27 cells and left 16 router markers in the block; its
  sign-off has A0's misses and one more short, where the arbiter's clock
  leaf meets a neighbouring net on Metal2 at (1,100.6, 1,196.6) um. A
  top-level run cannot make a fill wait 24 cycles (entry reads take at
  most two of any three cycles), so the rule is tested on the arbiter
  alone, on its RTL and its gates; that bound is an argument from the RTL,
  backed by the bank checks in `make b0-top-bench`, not a proof.

## Records

`runs/runs.csv` is the table of runs (stage, WNS, TNS, hold, overflow, DRC,
area), and `runs/NN_*.rst` are the records of the runs that decided something.
The design review table is `doc/design_review.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (with its unit sections in `doc/spec/`), interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | Reference model used by the testbench as its scoreboard |
| `tb/` | Self-checking top-level testbench |
| `proto/` | Murphi models of the miss and replay protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow scripts (setup, floorplan, pins, power grid, scan, placement, clock tree, routing and finishing) over OpenROAD-flow-scripts |
| `scripts/` | The project's own checks that sign-off does not make |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Run table, run records, layout picture |
| `proofs/` | SymbiYosys proofs of mutant equivalence and the SGL cache's hazards, with their seeded faults (`make proofs`, `make proofs-fault`) |
| `tests/` | Test inputs: `cases/` written here, `fixtures/` taken from elsewhere, `faults/` seeded faults |

## Tools

The project needs the `signoff` command (the project's sign-off, installed on
the machine), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, SymbiYosys (`sby`) with Yices, KLayout, rumur (Debian package, for `make model`
only) and the IHP SG13G2 kit in `$PDK_ROOT`.

## Tests

The test command is `make test`. It runs `signoff run signoff/rxdma.toml --only
lock,design,bench,mutants` (the locked limits, the design description, every
run of the testbench and of the scan-mode reset bench, and the mutation
check). The scan-mode reset runs and the PCIe reset stress runs are extra
benches, which the sign-off command runs with the mutation and coverage
checks. `make coverage` runs the coverage check. CI (`.ci/run`) runs both,
side by side, and also the flow through global placement, the floorplan
check with its seeded faults, the four-state reset check and the early
sign-off on the placed database. It first installs the Debian packages
that the checks call (make, patch, tcl, python3, git), after `apt-get
update`, and runs with an empty `HOME`. CI also runs `make proofs`, the SymbiYosys proofs in `proofs/`, and
`make proofs-fault`, which must see each proof fail on a seeded fault.
CI aims at 20 minutes. `.ci/run` with an empty `HOME` took 1,089 s on
commit c0b1f68, 1,027 s on 199a9a5 and 757 s on d8f4f2f here (9 steps
passed each time), beside flow runs. Outside CI, `make check-scan` shifts every
scan chain of a placed netlist, `make check-clocks` measures skew and the
SRAM branch on the clock tree, and `make check-channels` reads overflow per
macro channel from the global route; each has a `-fault` target that must
fail. The design is flat, so no separate flat-timing script is needed.
