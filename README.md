# rxdma: receive DMA engine of a dual-port 4GFC HBA

`rxdma` takes received Fibre Channel frames from the FC-2 layer of a dual-port
4GFC avionics HBA, translates each payload byte's relative offset to a host
address through the per-exchange scatter-gather list, and writes the payload to
host memory through a PCIe Gen1 x4 core. It is one flat block in IHP SG13G2,
with 14 kit SRAMs, a 133 MHz core clock and a 125 MHz PCIe clock. Revision A0 is
the base design; revision B0, a functional ECO on the routed A0 layout, is
made by a script on that layout and is not signed off either.

![Floorplan](runs/floorplan.png)

Floorplan of run 105 (`make signoff` on a clean checkout of b6ae8ec, whose
RTL is the present one), drawn from its final database by `make
floorplan-image`. The 14 SRAMs (grey) stand in four stacks of facing pairs
around their channels (hatched), with the spine between the wings and the
through-bus corridor (darker) in its middle. Cells are light grey and the
TopMetal1 stripes pink. Pins: frame stream and configuration port green
and scan purple on the west edge, PCIe links orange on the east, through-bus
blue on the north and south edges. The routed layout of the same run is in
`runs/layout.png` and its global-route congestion in
`runs/congestion_run105.png`.

**Status.** Not signed off. `make signoff` rebuilds the block from a clean
checkout, places it on the designed floorplan, builds the clock tree,
routes it globally and in detail, fixes hold on the routed block, fills
it, writes the GDS and the hand-off views, runs the project's own checks
and the whole sign-off, and then makes revision B0 on the routed A0
database, checks it and signs it off. The last such run is run 105 on a
clean checkout of b6ae8ec, whose RTL is that of 3704dd6 (record 33): every
row of the RTL freeze table is in it, the core-reset writer mend of
599070b among them. Its flow reached GDS in 4 h 31 min at eight threads.
The steps after the flow were run by hand as the same targets in two
streams at once, and B0's at aabc4ef, whose patch script pairs numbered
registers by name (record 33). In the A0 sign-off setup misses by
0.751 ns on 100 endpoints (TNS -26.6 ns) and hold by 1 ps on one endpoint
at the fast corner; the electrical limits, the typical clock slew, one
antenna ratio and the RTL-to-netlist check miss, and the mutation and
coverage checks take no baseline because two throughput runs fail. DRC,
LVS, routing, equivalence with the synthesized netlist, the 24 gate-level
runs, crossings, IR drop and power pass. The tag channel overflows in
the global route (33 tiles after the repairs), and the detailed route
still ends without a violation. Revision B0 is the ECO on run 105's routed A0: its patch
proves equal to B0's synthesized netlist, it adds 31 cells with none moved, and its
sign-off gives A0's misses (setup -0.747 ns on 102 endpoints, hold 1 ps
on one) and the same rtl check failure. `runs/signoff.csv` holds the
figures that the sign-off command recorded for A0 and B0 in run 105.
Every miss is listed in `signoff/pending`.

## Targets and results

Function figures come from the sign-off command (`signoff run
signoff/rxdma.toml --only lock,design,bench,mutants`, and `--only coverage`)
on the commits named, and physical figures from the runs recorded in `runs/`
(run number given). A dash means not yet measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Burst intake on hits, one beat a cycle | at least 1.06 GB/s, one beat a cycle | 1.064 GB/s, one beat a cycle, in every run of the entry rate and turn rate benches but two: long frames over 8- to 48-byte entries, from entry 3 of a line, two exchanges in turn over 16-, 20- and 24-byte entries, separate buffers of 64, 96, 128, 136 and 264 bytes 4 KB apart, 64-byte buffers 4,128 bytes apart; buffers 3 or 5 bytes off the 8-byte grid 1.060 GB/s (a frame that starts inside a host word needs one word more than its beats). Misses: two new exchanges both from entry 3, over 16-byte entries 0.990 (518 beats in 523 cycles) and over 12-byte entries 0.987 (525 cycles) | bench, workload run; `rxdma_entry_rate_tb`, `rxdma_turn_rate_tb` (54b64ea, the 12-byte pair 599070b) |
| Sustained intake, 20 interleaved exchanges | at least 0.85 GB/s | 0.946 GB/s | bench, workload run (3704dd6) |
| Cycles per minimum frame | at most 4 | 4.00 in every run: one exchange over 8-byte and longer entries and off the grid, two exchanges in turn over 8-, 16- and 512-byte entries, also after a write stall or a context write, three and four exchanges in turn over 16-byte entries, four over 8-byte entries, pairs of minimum frames behind a long frame | bench, b2b run; `rxdma_entry_rate_tb`, `rxdma_turn_rate_tb` (1f1ddf0) |
| Hit to translator | at most 8 cycles | assertion held in every run | bench |
| Testbench runs | all pass | 16 of 16 items on 3704dd6; 24 of 24 gate-level runs on run 105's synthesized and final netlists (A0) and 24 of 24 on B0's; of the extra benches, the two late-start runs above fail and every other run passes on 3704dd6 (the extra benches run on the RTL only) | sign-off bench and gatesim checks, run 105; sign-off coverage check of a scratch configuration without the two runs |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | no baseline on 3704dd6 (run 105), because two extra bench runs fail; with those two left out of a scratch copy of the configuration, 27 of 30 and 16 of 20, and 25 of 30 and 15 of 20 by the design's own bench alone (survivors 1, 26, 29, 90, 102, 103, 110) | mutation check |
| Line and branch coverage | 90% each (from RTL freeze) | no baseline on 3704dd6 (run 105), for the same reason; with those runs left out of a scratch copy of the configuration, 98.5% of lines and 98.1% of branches (97.1% and 95.8% by the design's own bench alone) | coverage check |
| Cell count | about 32,000 (estimate) | 48,258 standard cells (1,345 of them tie cells) and 14,260 registers, with 238 clock gates, in the floorplan netlist of 3704dd6; run 105: 46,630 logic cells and 14,260 registers, and the sign-off size check passes | `make floorplan` (record 32); size check, run 105 |
| `COALESCE_SLOTS` | 8 to 16 accepted | 8 (nearest 32,000) | `doc/spec/write_path.rst` |
| Starting utilization | 52% | 52.63% in the frozen outline on 3704dd6 (1,288,632 um2 of cells and 1,225,317 um2 of SRAMs), after clock gates on the register groups that load on one enable and a smaller read select in the crossing FIFOs; 54.41% on 1f1ddf0 (run 101) and 55.20% with the write buffer's quarter regions before the gates | `make check-floorplan` (record 32; run 105) |
| Outline | about 1.4:1, long side east-west, die area at most 4,878,300 um2 (frozen) | core 2,589.6 x 1,844.6 um (1.404:1), die 2,609.87 x 1,869.17 um = 4,878,291 um2; the sign-off goals check passes | `make check-floorplan`, run 29; sign-off goals check, run 48 |
| Setup, core_clk 7.518 ns, slow corner | no violation | run 105 (b6ae8ec, extracted): -0.751 ns on 100 of 29,916 endpoints, TNS -26.64 ns in func (the SGL cache's `c5_valid` into four bits of `park_line_equal_q` and the translator's `last_context[44]` into `ahead_place[0]` are the five worst); shift passes | sign-off slack check, run 105 |
| Tag compare to SGL bank address | one cycle | run 105: none of the five worst paths starts at a tag RAM (four run from the SGL cache's `c5_valid` into its parking line compare); the other failing endpoints were not read (run 98: -0.707 ns from `tag_ram0` into `c5_hit`) | sign-off slack check, run 105 |
| Hold, slow and fast corners | no violation | run 105: -0.001 ns on one endpoint at the fast corner in both modes (`tag_write_data[19]` into `tag_ram1`), after the hold fix on the routed block put 34 delay cells in (before it, -0.195 ns on 8 endpoints); slow and typical pass | sign-off slack check, run 105; hold fix log, run 105 |
| Clock skew, SRAM early branch | registers within 0.30 ns of the mean; SRAM lead 0.7 to 0.9 ns slow (tag RAMs 0.9 to 1.1) | run 105's tree: every SRAM clock pin inside its window at the slow and fast corners; a `core_clk` register 0.390 ns from the mean at the slow corner (0.179 ns fast). Sign-off: port register skew passes (0.424 ns against 0.5), typical clock slew 1,258 ps against 150 on 28 pins (gated leaves of the SGL cache) | `make check-clocks` and sign-off clocks check, run 105 |
| Port budgets (2.6, 3.6, 4.1 ns) | as specified | in the constraints; worst port path `fc_rx_keep[7]` to `fc_rx_ready`, -0.044 ns after placement | run 29 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 (flow setting, floorplan check) | `make check-floorplan` |
| Power grid | Metal5 and TopMetal1 | Metal5 straps over every SRAM, TopMetal1 stripes | `make check-floorplan` |
| Scan chains | eight, by location, shift | 8 chains (6 of 1,996 core_clk flops, 2 of 1,142 pcie_clk flops), mean hop 21.1 um (limit 60); every chain shifts on run 105's final netlist | `make check-floorplan`, `make check-scan`, run 105 |
| Static IR drop | the block's share, 1.5% per rail (half of the chip's 3%) | 0.15% on VDD (1.8 mV) and 0.18% on VSS (2.1 mV) in run 105, with feeds at the crossings of the chip's TopMetal2 stripes; the sign-off ir check passes against 1.5% | sign-off ir, grid and power checks, run 105 |
| Global-route overflow in macro channels | zero | run 105: the tag channel 11 tracks over on Metal3 and 20 on Metal5 and its west mouth 1 on Metal5 after the repairs (36 tiles over in the block after the first route, 33 after the repairs; run 98 none) | `make check-channels`, run 105 |
| Macro pins reached without DRC | every pin | run 105: no router violation left; the sign-off routing check passes | sign-off routing check, run 105 |
| DRC, LVS, antennas | clean | run 105: DRC clean (the kit's deck and the sign-off's extra rules) and LVS passes; one clock net over the antenna rule (ratio 212.5 against 200) after three antenna rounds | sign-off drc, lvs and antenna checks, run 105 |
| Revision B0 ECO | at most 150 cells | run 105 (the ECO on run 105's routed A0, from aabc4ef): 31 added, none moved; patch proved (0 of 217 points differ; 5 registers, 19 gates, 2 moved pins); the five new flops on the arbiter's A0 leaf and in scan chain 4; `make b0-check-cells`, `b0-check-clock`, `b0-check-frozen`, `check-scan` and their fault targets pass; the sign-off's frozen, equivalence, bench, gate-level, routing and LVS checks pass, and DRC is clean; setup -0.747 ns on 102 endpoints against A0's -0.751 ns on 100; hold -0.001 ns on one endpoint as A0 | `make b0-eco`, B0 checks and sign-off of `signoff/rxdma_b0.toml`, run 105 |

## RTL freeze

The RTL is frozen at commit 36b8c26. Coverage joins CI from this revision.
A later change to `rtl/` needs a reason from a report, a review or a
failing test, named in its commit message. The outline that 52% starting
utilization gives for this netlist is in `doc/spec/floorplan.rst` (Core
size). The RTL has changed since as below. The rows from 563cbd5 to
2117a64, from cb11f69 to 0fd3f4a, 1215036 and the rows from 512ffd3 on
change function, so the layout of the block must be made again (a new run
of the flow, not an ECO). The other rows restructure timing paths or area
and keep the function. Run 105 laid out the RTL with every row below.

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
| 138cb49 | translator | a walk from the kept entry read by a way that no longer held its line, after an eviction between frames | `rxdma_entry_walk_tb` `+case=evict`, `+case=ahead_way` |
| 2686f2d | translator | entries under six words cost cycles on hits: 5.96 cycles a frame with an 8-byte entry for every frame, 0.17 to 0.73 beats a cycle over 8- to 40-byte entries | `rxdma_entry_rate_tb` `+case=frame_per_entry`, `+case=short_entry` (8- and 16-byte entries until 2117a64); `ahead_tried` in `make proofs` with two seeded faults |
| 16d460b | coalescer | a new write window that found every slot open cost a cycle (0.959 beats a cycle for one frame over separate 64-byte buffers) | `rxdma_entry_rate_tb` `+case=separate_buffer` (`separate_buffer_64_one`) |
| 2117a64 | SGL cache, translator | a walk starting from its frame's own lookup waited up to three cycles for its first reads ahead (0.992 and 0.994 beats a cycle over 8- and 16-byte entries) | `rxdma_entry_rate_tb` `+case=short_entry`; `ahead_tried` in `make proofs` with the seeded fault `lead_kept_on_end` |
| 2c50256, f448816, b517877 | translator | run 84's tree: `park_token[52]` through the choice of the next frame into `park_context` and `active_host` (-0.959 ns, with about 300 endpoints of the translator failing) | `make proof-timing-equiv` (`translator_source`, equal to 18e2e80 by k-induction, three seeded faults); every bench run as before |
| fd16657 | core | run 84's tree: `fc_rx_valid` through the flush count into `reset_drops` (-1.069 ns) | `make proof-timing-equiv` (`core_equiv`, equal to 05ed6d6 by k-induction, one seeded fault); every bench run as before |
| cb11f69 | translator | a queued frame of an exchange that had just written back read its context again and sought its entry, so two exchanges in turn took 15 to 19 cycles a minimum frame and a backlog after a write stall or a context write was never worked off | `rxdma_turn_rate_tb` `+case=write_stall`, `+case=context_write` |
| 212d538 | translator | hits queued behind a held frame pinned both ways of the set that the held frame's line needed, so the fill waited for ever and the block stopped | `rxdma_set_conflict_tb` `+case=queued_hits`, `+case=turns`; `held_queue` in `make proofs` with two seeded faults; Murphi run `pipeline_sets` |
| 5cddf57 | translator | a frame that starts at the next entry's first byte waited for a step, and every entry passed cost two cycles (4.49 cycles a minimum frame over 16-byte entries 4 bytes off the grid) | `rxdma_entry_rate_tb` `+case=unaligned_entry_16`, `+case=unaligned_buffer_4096` |
| 0fd3f4a | translator | a host word never spanned two entries, so 12-byte entries ran at 0.756 beats a cycle and 512-byte buffers 5 bytes off the grid at 0.982 | `rxdma_entry_rate_tb` `+case=odd_entry_12`, `+case=unaligned_buffer_512` |
| 97202d8 | translator | the four mends above took the starting utilization to 53.02%; the hold keeps only the line and index of the held frame's context | `make proof-translator-area` (equal to 6ec0ee2 by k-induction, one seeded fault); every bench run as before |
| 2a6d643 | translator | trial 92's placement: the read-ahead pointer through the continuity compare into `span_ready` (-0.483 ns); the buffer is read through a one-hot copy of the pointer | `ahead_place` in `make proofs` with two seeded faults; an assertion in every bench run |
| 1215036, c6b90c4, b339644 | translator | a frame that started in the next entry waited for that entry's read, which a frame of another exchange had dropped (two exchanges in turn at 5.97, 7.93 and 4.05 cycles a frame over 16-, 8- and 512-byte entries); one entry is now kept for the exchange that left | `rxdma_turn_rate_tb` `+case=turn_entry_16`, `_8`, `_512`, `+case=write_stall_4096`; `ahead_tried` in `make proofs` with two new seeded faults |
| 367f8fc | translator | the one-hot read place went back to place 0 on a window drop while the read pointer moved to the window base (the merge of 2a6d643 and 1215036; every bench run stopped at the copy's assertion) | every bench run; `ahead_place` in `make proofs` |
| 21d98ed | translator | the kept entry took the starting utilization to 53.06%; the context's zero field, never read, is cleared where the translator takes a context in | `make proof-translator-zero` (equal to 367f8fc by k-induction, one seeded fault); every bench run as before |
| 512ffd3, f6c235f | translator, model | a frame that started in its exchange's next entry waited for that entry's read unless its exchange had left last (four exchanges in turn at 5.96 cycles a minimum frame over 16-byte entries, three at 5.81, four over 8-byte entries at 7.72); a frame that ends on its entry's last byte now leaves the cursor on the next entry | `rxdma_turn_rate_tb` `+case=four_turns`, `three_turns`, `four_turns_8`; Murphi runs `pipeline_ends`, `pipeline_ends_steps`, `messages_ends` with four seeded faults |
| c9aa9fa | intake | a walk that started up to three cycles late stalled the stream, because the payload FIFO was full by then (a first frame in entry 3 of its line, 259 beats in 262 cycles over 8-byte entries and 518 in 521 over 16-byte entries; two exchanges in turn with 2,048-byte frames, 1,036 in 1,044); the FIFO has 11 places | `rxdma_entry_rate_tb` `+case=late_start_8`, `late_start_16`; `rxdma_turn_rate_tb` `+case=long_turns`, `late_turn_16`, `late_turn_8` |
| d940a01 | coalescer, crossings, PCIe writer | every waiting write held a 128-byte region and one of eight 75-bit descriptor places, so four 2,048-byte frames over separate 64-byte buffers ran at 0.895 beats a cycle and over 264-byte buffers at 0.903; the write buffer is now 32 half regions of 64 bytes, the descriptor FIFO 32 places of 34 bits that return as they retire, and the writer issues the next write's reads early | `rxdma_entry_rate_tb` `+case=separate_buffer`, `separate_buffer_264`; `rxdma_write_address_tb` (three runs, each failing on its seeded fault) |
| da80c9e | translator, coalescer | a slot whose buffer had ended held its halves until it was evicted (96-byte buffers 0.976 beats a cycle, 64-byte buffers 4,128 bytes apart 0.972); a word that empties an entry that the next one does not continue now closes its slot | `rxdma_entry_rate_tb` `+case=separate_buffer_96`, `separate_buffer_4128` (still a miss) |
| f04f740, 1f1ddf0 | translator | a minimum frame chosen right after a frame of its own exchange whose cursor had moved on alone dropped the window with that entry's read in flight and sought it (pairs of minimum frames behind a 2,048-byte frame, 1,602 beats in 1,614 cycles); the frame now keeps the window and takes the entry when it returns | `rxdma_turn_rate_tb` `+case=queued_pairs`; `ahead_tried` in `make proofs`, whose window claims after a frame choice leave out a choice that keeps the window |
| 1f9c260 | translator | a lookup of the exchange of the last cursor got no lead reads after a frame of another exchange had dropped that cursor's entry (two exchanges in turn with 2,048-byte frames over 24-byte entries, 1,554 beats in 1,558 cycles, over 20-byte entries 1,036 in 1,038) | `rxdma_turn_rate_tb` `+case=long_turns_24`, `long_turns_20` |
| 599070b | PCIe writer | a core reset while a write request waited on `pcie_wr` stopped every later write: the request that the reset let finish retired an entry against the emptied retirement queue | `rxdma_write_address_tb` `+case=held_write_reset`, `held_write_reset_random` |
| 9f45ee8, 319544c, e2c4d46, 3c82d65 | coalescer, crossings, PCIe writer | four 2,048-byte frames over separate 136-byte buffers 4 KB apart took 1,042 cycles for 1,036 beats, and over 64-byte buffers 4,128 bytes apart 1,039; the write buffer is taken in 32-byte quarters and 64-byte halves with 41-bit write entries, a word that ends its window without room waits in its slot, and a merge that finds no half closes its slot when no queued write holds one | `rxdma_entry_rate_tb` `+case=separate_buffer_136`, `separate_buffer_4128`; `rxdma_write_address_tb` `+case=full_window_wait` and the cases of the review of the regions, `region_stall` at 12 slots (`make bench-write-address-slots`); `make bench-write-buffer` and its fault target |
| eb7be96 to 8b8c047 | every unit | the mends above left the starting utilization at 54.18%; register groups that load on one enable sit behind clock gates | every bench run as before; `make proofs` reads the gated registers as enabled ones (`proofs/clock_enable.sed`) |
| 9daee12 | crossings | the clock gates left the starting utilization at 53.06%; the crossing FIFOs select their head and retired entry by an AND-OR of a one-hot decode instead of a tree of 4-input multiplexers | `make proof-fifo-read` (equal to 33a5e26 by k-induction at all three FIFO sizes, two seeded faults); every bench run as before |

Each check named in the functional rows failed on the RTL before its
commit and passes after it, except `rxdma_ahead_miss_tb` and the
`ahead_tried` proof, which guard the read ahead that 6077d7a added, the
entry rate bench's runs over 8- and 16-byte entries, which passed only
from 2117a64, and `unaligned_buffer_4096`, which 5cddf57 brings to
1.060 GB/s, at the limit. Of the write buffer checks, the cases that the
review of the regions asked for and `make bench-write-buffer` pass on the
RTL before their commits too, except `region_stall` at 12 slots, which
failed, and `adjacent_end`, which failed until the interface left the
split of such writes free; each fails on a copy of the RTL with its fault
put in, and `make bench-write-buffer-fault` runs two such copies. The
benches are extra benches of both
sign-off configurations. The equivalence proofs compare a unit with an
older copy of itself and hold only at the commits that brought them: those
of 2740b9a to 9a16ed3 up to 4ed323f, `make proof-timing-equiv` (the
translator against 18e2e80 and the core against 05ed6d6) until cb11f69,
and `make proof-translator-area` (against 6ec0ee2) at 97202d8, and `make
proof-translator-zero` (against 367f8fc) at 21d98ed, and `make proof-fifo-read`
(the crossing FIFO against 33a5e26) from 9daee12 on. They stay in the tree
outside CI, because they hold only while their unit is as it was at those
commits, and all but the last take 7 to 25 minutes.

## What is open

- Timing. Run 105 misses setup by 0.751 ns on 100 endpoints at the slow
  corner (TNS -26.6 ns): the five worst run from the SGL cache's `c5_valid`
  into its parking line compare and from the translator's `last_context`
  into `ahead_place`. The tree ended at -0.430 ns and the global route,
  after its repairs, at -0.852 ns. Run 98, on the RTL before the clock
  gates, missed by 0.707 ns on 17 endpoints. Hold misses by 1 ps on one
  tag RAM data pin at the fast corner, which the hold fix left just short.
  The last violations have not been taken on by an ECO on the routed
  database.
- Clock tree. The tree is built on the placement estimate with
  `-no_obstruction_aware`, which draws its wires straight over the SRAMs,
  and its SRAM branches are set on that estimate only. In run 105 every
  SRAM clock pin is inside its window, but a `core_clk` register is 0.390 ns
  from the mean at the slow corner (limit 0.30; `make check-clocks`), and
  the typical clock slew is over on 28 pins (1,258 ps against 150, gated
  leaves of the SGL cache). The tree builder clusters the 238 clock gates
  four to a driver within 1,569 um; clusters of two within 150 um (trial
  run 109) cut the tree's TNS from -6.5 to -2.1 ns and are not in the flow
  yet.
- Electrical limits. Run 105 has 72 pins over the slew limit at the slow
  corner (the worst a buffer input at 3.654 ns, then SRAM data inputs), 5
  over the capacitance limit (the SGL cache's `tag_write_data` registers)
  and 9 clock buffer outputs over the fanout limit of 8.
- Routing. The global route of run 105 leaves the tag channel over by 11
  tracks on Metal3 and 20 on Metal5 and its west mouth by 1 (`make
  check-channels`), at both ends of the channel
  (`runs/congestion_run105.png`); which nets fill those tiles was not read.
  The detailed route still ends without a violation.
  One `pcie_clk` leaf net stays over the antenna ratio (212.5 against 200)
  after three antenna rounds.
- RTL against the final netlist. The sign-off's rtl check leaves 743
  registers unpaired between the RTL and the final netlist, and the next states of
  1,528 registers, `pcie_cpl_ready` and four read enables of the two-clock
  RAMs then differ. Equivalence of the final netlist with the synthesized
  one and the 24 gate-level runs pass, and run 98's netlist passed the same
  check. The synthesis of the gated RTL names some registers by number (the
  B0 patch met the same names); that this is the cause is not confirmed.
- Revision B0. The ECO keeps an A0 cell that the patch leaves without a
  load and removes only its net and wires, and proves every A0 net that it
  takes as equal to a B0 net, and every endpoint that the change reaches,
  with a SAT proof (`make b0-patch-fault` must see run 61's patch fail it).
  A net that random patterns never set (`start_ok`) is matched to an A0 net
  of the endpoint's cone only by a SAT proof with the new wait counter at
  zero, and where one net brings the change, one gate in front of the A0
  net takes it, so A0's own cone of `fc_rx_ready` stays. Registers that
  the two syntheses name by number are paired by their output net's name
  first (aabc4ef). On run 105's A0 the ECO adds 31 cells and routes 46 nets
  with A0's wires held, and the sign-off's routing check finds no
  violation; setup and hold read as A0's, and the rtl check fails as A0's
  does. The held route can
  slow A0 paths by coupling, and nothing in the ECO bounds that.
- Hit rates. With every line cached, the benches' runs of the requirement's
  cases now take one beat a cycle or four cycles a minimum frame: a first
  frame in the last entry of its line, two exchanges in turn with
  2,048-byte frames over 16-, 20- and 24-byte entries, minimum frames of
  three or four exchanges in turn, and four back-to-back 2,048-byte frames
  over separate buffers of 64, 96, 128, 136 and 264 bytes 4 KB apart or of
  64 bytes 4,128 bytes apart. One queued-frame case still misses: when the
  2,048-byte frames of two new exchanges both start in entry 3 of their
  line, the second is chosen from the queue and ignores the lead reads that
  it got while it waited, so it starts late against the payload FIFO's
  spare places. The pair takes 523 cycles for 518 beats over 16-byte
  entries and 525 over 12-byte entries from offset 36 (`turn_rate` in
  `signoff/pending`). A walk of the queue head over its lead reads
  (6d85649, 2d4ee32) brought the first to 518 cycles and the second to
  522, but it put the frame choice and two 33-bit sums and compares in one
  cycle, and its placement missed setup by 4.517 ns (run 103). With the
  sums kept in registers ahead of the choice (54f29b3, in the history but
  not in the tree) placement still missed by 0.634 ns, on the path from the
  SGL cache's entry select through the entry's end and the cover compare.
  Two more forms on the present RTL, each cover test as a distance compare
  (ad8dc09) or as one three-operand difference (200cb68), missed at
  placement by 0.190 and 0.687 ns against 0.093 ns without the walk (runs
  106 and 107), so the walk stays out. Even with the walk the 12-byte case
  keeps four stall cycles near the change from the third line to the
  fourth, whose cause is not found.
  The write buffer is taken in 32-byte quarters up to a write's first 64
  bytes, so a write of 8 or 32 bytes no longer holds 64 bytes of it.
  Buffers of 48 bytes or less 4 KB apart cannot keep one beat a cycle over
  such a burst with a buffer of 2 KB and 32 descriptor places, because
  their writes drain slower than 0.86 GB/s and about 32 of them wait at the
  end.
- Proofs and mutants of the mends. No formal property covers the window
  that a frame keeps after its exchange's cursor moved on alone (f04f740),
  or its wait in activation for that entry, and `ahead_tried` leaves that
  choice out of its window claims; only the benches run them. On the
  scratch configuration of e28c785 the mutation check left survivors 1 (the
  prefetch's `!ahead_empty` term stuck at 1), 25 (a finish match bit), 30
  (`pending != 0` stuck at 0 in the SGL cache's `any_allocated`), 90
  (`ahead_tried` not reset), 100 (`kept_wide` in `saved_take` stuck at 0)
  and 103 (`active_error_end` not reset). 1, 30 and 100 are not answered in
  the table below and have no better test yet.
- Layout. Run 105 is the layout of the present RTL. `make signoff` at eight
  threads takes about seven hours with its steps one after another, so the
  steps after the flow were run by hand in two streams (record 33).
- Write buffer checks. The checker of the two RAM ports of wr_ram0/1 is
  bound into every extra bench, but the sign-off command takes no bind in
  the design's own bench, so the design's twelve runs get it only from
  `make bench-write-buffer`, outside CI.
- Miss counts. The model gives `MISSES` a range wide enough for frames
  parked behind a parked frame of their exchange, which timing makes
  possible. A single spurious miss still fits inside that range in most
  runs; only the `resume_flush` runs catch the seeded fault that counts
  one hit as a miss.
- Proofs against older copies of a unit (`make proof-translator-equiv`,
  `proof-timing-equiv`, `proof-translator-area`, `proof-translator-zero`)
  were not updated for the clock gates: they read neither the gate's
  formal model nor `proofs/clock_enable.sed`, and were not run. They hold
  only at the commits named above.
- Mutation and coverage checks. With two throughput runs failing, both
  checks stop at their baseline (`signoff/pending`). With those runs left
  out of a scratch copy of the configuration, not committed, 3704dd6
  catches 27 of 30 and 16 of 20 mutants, which passes the check; by the
  design's own bench alone, which binds at a release, it catches 25 of 30,
  one short of 26, and 15 of 20. The survivors are 1 (the prefetch's
  `!ahead_empty` term stuck at 1), 26 (a finish match bit), 29 (`pending
  != 0` stuck at 0 in the SGL cache's `any_allocated`), 90 (`ahead_tried`
  not reset), 102 (`kept_wide` in `saved_take` stuck at 0), 103
  (`active_error_end` not reset) and 110 (the SGL cache's injected line
  loaded in every cycle); 1, 29, 102 and 110 have no better test yet.
  Coverage of the same scratch configuration on 3704dd6 reads 98.5% of
  lines and 98.1% of branches (97.1% and 95.8% by the design's own bench
  alone).
- Reset-domain crossings. `make check-rdc` passes with 82 register pairs
  waived in `scripts/rdc/waivers.txt`, each with its reason. For one of
  them, if the core sees the PCIe reset one edge after a changed
  completion pointer, the SGL cache can take one beat of a mixed
  completion before its flush; a line it installs is cleared by the
  sweep, and it can add one to `FETCH_ERRORS`. The check reads the RTL in
  functional mode at the moment a reset asserts; it does not cover a
  reset's release, glitches on combined reset nets or the netlist.
- Line reads with no free tag. A queued read that finds no tag for a whole
  `CPL_TIMEOUT` fails unsent (aea5494). It can also fail so when all eight
  tags are busy with slow but healthy reads for that long.
- Mutation survivors on a7c8cad (A0) and db2b7e4 (B0): 24, 28, 30 (all)
  and 90, 101, 106, 108, 109 (control), so 27 of 30 and 15 of 20 are
  caught. The check's own analysis decides none of them. Each is answered by a proof
  (`make proofs` unless named), which fails on a failed or undecided
  proof, and each proof fails on its seeded fault (`make proofs-fault`,
  `make proof-read-pick-hold-fault`).

  | Mutant | Change | Answer |
  |---|---|---|
  | 24 | a finish match bit stuck at 0 | `replay`: no replay is chosen in the cycle a frame of its exchange finishes |
  | 28 | the read pick held a cycle after each allocation | `make proof-read-pick-hold` (outside `make proofs`): only the cycle and order of line reads change, which the interface leaves free |
  | 30 | the tags left as the reset sweep found them | `context_sweep` and `tag_sweep`: no lookup is usable until the line sweep has run |
  | 90 | `ahead_tried` not reset | `ahead_tried`: written at the first frame selection before any read |
  | 101 | `active_error_end` not reset | `translator`: written at the first frame selection before any read |
  | 106 | the exchange match of a queued replay inverted | `replay_cursor`, `lookup_cursor`: only a later probe of the same entry |
  | 108 | the fill's line loaded into `c4_line` in every free cycle | `sgl_cache`: equal wherever `c4_line` is read |
  | 109 | `active_behind` cleared in activation | `active_behind`: the flag is clear there anyway |

- Equivalence proofs. `make proof-translator-equiv` and `make
  proof-units-equiv` compare a unit with an older copy of itself and hold
  up to 4ed323f; the functional fixes end that, and they stay in the tree
  outside CI.
- Protocol models. The pipeline model has the read-ahead window of five
  entries, the lead reads, the kept entry, the queue head forward of
  cb11f69, the activation bypass and passed entries of 5cddf57, the
  set-conflict run of 212d538 (counterexample C8 with the rule before it),
  and the cursor that a frame ending on its entry's last byte leaves on the
  next entry, with the queue head rule of f6c235f. All thirteen runs pass,
  the longest in 178 s of the five minutes allowed, and each of the 27
  seeded faults fails its run. To stay within the time, frames cross at
  most one entry boundary where three exchanges meet, two boundaries only
  with two exchanges, and frames that end on an entry's last byte meet a
  third exchange only while they stay in one entry; this and the rest of
  what the models leave out is listed in `doc/spec/protocol.rst`. A seeded
  fault in which a frame chosen from the queue also takes the lead reads in
  flight is not found by any run. Of the entry kept for the exchange that
  left, only the cursor's own entry is in the model, and the lead reads of
  1f9c260 after a turn of exchanges are not in it (the model keeps the
  older rule, which gives fewer lead reads).
- Routed-block repair. `make route-repair` is not in `make signoff`: on run
  61 each legalization undid its repair (-1.275 to -4.537 ns, record 24).
- A reset pulse on both pins with the clocks stopped in scan mode leaves
  the SGL cache's line request and the coalescer to the next `core_clk`
  edge, so `scan_mode` must be low when the clocks start, or the pins must
  stay low until `core_clk` has given an edge (interface, Scan).
- In scan mode, a `pcie_rst_n` pulse alone with the clocks stopped leaves
  the crossings' handshake waiting, and `fc_rx_ready` stays low until
  `pcie_rst_n` is pulsed again with both clocks running. The interface
  requires both pins to be pulsed together with the clocks stopped; the
  bench has no run for this case.
- The testbench leaves `scan_out` unchecked, because a stitched netlist
  drives it from the last flop of each chain; the RTL's tie to zero is
  proved in `make proofs`.
- The cell count, 48,258 standard cells and 14,260 registers at the
  floorplan of 3704dd6 (46,630 logic cells in run 105), is well over the
  planned 32,000. Nothing was cut or added to move it; the plan's estimate
  is corrected by the synthesis figure.
- The hand-off Liberty models are optimistic against the block (pending
  row `handoff_models`); the integration notes tell chip integration to
  time the ports flat.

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
check). The scan-mode reset runs, the PCIe reset stress runs and the
directed benches in `tb/directed/` (held drop, exchange cases, lost reads,
entry rate, read-ahead miss, entry walk) are extra benches, which the
sign-off command runs with the mutation and coverage checks; `make -f
tb/directed.mk bench-NAME` runs one of them on its own. The write buffer
checks (`tb/rxdma_write_buffer_check.sv`) are bound into every `rxdma` of
these extra benches. They fail a run when port B of wr_ram0/1 reads a row
that its write entry does not hold, when port A writes a row that the PCIe
side still holds, or when the two ports reach one row within a core cycle
(7.518 ns, against the SRAM's slow-corner read access of 5.6 ns). The
sign-off command takes no bind in the design's own bench, so `make
bench-write-buffer` runs that bench with the checks bound in, and `make
bench-write-buffer-fault` shows them failing on two seeded faults in
`tb/directed/`. `make coverage` runs the coverage check. CI (`.ci/run`) runs both,
side by side, and also the flow through global placement, the floorplan
check with its seeded faults, the four-state reset check, the
reset-domain crossing check (`make check-rdc`, with `make check-rdc-fault`)
and the early sign-off on the placed database. It first installs the Debian packages
that the checks call (make, patch, tcl, python3, git), after `apt-get
update`, and runs with an empty `HOME`. CI also runs `make proofs`, the SymbiYosys proofs in `proofs/`, and
`make proofs-fault`, which must see each proof fail on a seeded fault.
CI aims at 20 minutes. On 1e14d2a `.ci/run` with an empty `HOME` passed
all 11 steps in 20 min 38 s beside two flow runs; `make test` and `make
coverage` end SIGNOFF PARTIAL with the mutation and coverage checks open
on their pending rows. Outside CI, `make check-scan` shifts every
scan chain of a placed netlist, `make check-clocks` measures skew and the
SRAM branch on the clock tree, and `make check-channels` reads overflow per
macro channel from the global route; each has a `-fault` target that must
fail. The design is flat, so no separate flat-timing script is needed.
