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

**Status.** Not signed off. The specification, interface, design review,
protocol models, full RTL, testbench and reference model are in, and every
testbench run passes on the RTL. The RTL was frozen at commit 36b8c26 and
has changed since for failing directed tests, routed timing paths and
eight functional faults found at the ports (see RTL freeze). `make
signoff` rebuilds the block from a clean checkout, places it on the
designed floorplan, builds the clock tree, routes it globally and in
detail, fills it, writes the GDS and the hand-off views, runs the
project's own checks and the whole sign-off, and then makes revision B0 on
the routed A0 database, checks it and signs it off. The last run from a
clean checkout to the sign-off is run 61 (commit c68e4a0, record 24), on
the RTL before the functional fixes: its A0 sign-off fails on setup
(-1.347 ns on 34 endpoints), hold (-0.260 ns at the fast corner), router
shorts, DRC markers and LVS shorts at the tag channel's west mouth, SRAM
pin slew and typical clock slew, and its B0 step stopped in the ECO
script. The changed RTL has been taken to the global route only (run 67,
record 25), so A0 and B0 must be laid out and signed off again. Every miss
is listed in `signoff/pending`.

## Targets and results

Function figures come from the sign-off command (`signoff run
signoff/rxdma.toml --only lock,design,bench,mutants`, and `--only coverage`)
on the commits named, and physical figures from the runs recorded in `runs/`
(run number given). A dash means not yet measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Burst intake on hits | at least 1.06 GB/s | 1.064 GB/s (one large entry); 1.061 to 1.063 GB/s over 4,096-, 512- and 64-byte entries | bench, workload run (a7c8cad); `rxdma_entry_rate_tb` |
| Sustained intake, 20 interleaved exchanges | at least 0.85 GB/s | 0.945 GB/s | bench, workload run (a7c8cad) |
| Cycles per minimum frame of one exchange | at most 4 | 4.000, also over 16-byte entries; 5.96 with an 8-byte entry for every frame (`signoff/pending`) | bench, b2b run (a7c8cad); `rxdma_entry_rate_tb` |
| Hit to translator | at most 8 cycles | assertion held in every run | bench |
| Testbench runs | all pass | 16 of 16 items on a7c8cad (the 12 runs and the bench's checks), and every extra bench in the mutation check, for A0 (a7c8cad) and for B0's patched RTL (db2b7e4) | sign-off bench and mutation checks |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | 27 of 30 and 15 of 20 on a7c8cad, and the same for B0 on db2b7e4 (survivors 24, 28, 30, 90, 101, 106, 108 and 109, each answered by a proof, see What is open) | mutation check |
| Line and branch coverage | 90% each (from RTL freeze) | 97.7% of lines, 97.1% of branches (96.9% and 95.6% by the main bench alone) | coverage check on db2b7e4 |
| Cell count | about 32,000 (estimate) | 58,043 logic cells (buffers and ties aside), 12,402 flops; the sign-off size check passes against its ceiling of 96,000 | size check on c3742eb |
| `COALESCE_SLOTS` | 8 to 16 accepted | 8 (nearest 32,000) | `doc/spec/write_path.rst` |
| Starting utilization | 52% | 51.71% in the frozen outline with a tie cell for every eight tied pins (52.14% in run 29 on the frozen RTL, one tie cell for each pin) | `make check-floorplan`, trial 70 |
| Outline | about 1.4:1, long side east-west, die area at most 4,878,300 um2 (frozen) | core 2,589.6 x 1,844.6 um (1.404:1), die 2,609.87 x 1,869.17 um = 4,878,291 um2; the sign-off goals check passes | `make check-floorplan`, run 29; sign-off goals check, run 48 |
| Setup, core_clk 7.518 ns, slow corner | no violation | run 61 (c68e4a0, the RTL before the functional fixes): routed and extracted, -1.347 ns on 34 of 26,470 endpoints, TNS -11.2 ns in func (`tag_ram1` to `c5_way`). Run 67 (the changed RTL, up to 6077d7a): placement -0.076 ns, tree -0.423 ns, global route -0.850 ns on the estimate (TNS -42.4), not routed further | sign-off slack check, run 61; run 67; records 24 and 25 |
| Tag compare to SGL bank address | one cycle | trial 66 (tag RAMs 1.0 ns ahead, banks 0.8 ns): +0.029 ns after placement; run 61 with equal leads: -1.40 ns after the global route | trial 66, run 61, records 24 and 25 |
| Hold, slow and fast corners | no violation | -0.260 ns at the fast corner on 162 endpoints (`tag_address_q[0]` to `tag_ram1` A_ADDR[0]), -0.152 ns typical on 23, -0.080 ns slow on 4, both modes | sign-off slack check, run 61 |
| Clock skew, SRAM early branch | registers within 0.30 ns of the mean; SRAM lead 0.7 to 0.9 ns slow (tag RAMs 0.9 to 1.1) | run 67: every SRAM lead inside its window at both corners (tag RAMs 1.032 to 1.036 ns slow), 1 miss: a `core_clk` register 0.323 ns from the mean; run 61's sign-off: port register skew passes (0.322 ns against 0.5), typical clock slew 485.5 ps against 150 on 10 pins | `make check-clocks`, run 67; sign-off clocks check, run 61 |
| Port budgets (2.6, 3.6, 4.1 ns) | as specified | in the constraints; worst port path `fc_rx_keep[7]` to `fc_rx_ready`, -0.044 ns after placement | run 29 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 (flow setting, floorplan check) | `make check-floorplan` |
| Power grid | Metal5 and TopMetal1 | Metal5 straps over every SRAM, TopMetal1 stripes | `make check-floorplan` |
| Scan chains | eight, by location, shift | 8 chains (6 of 1,683 to 1,684 core_clk flops, 2 of 1,149 to 1,150 pcie_clk flops), mean hop 23.5 um (limit 60); every chain shifts on run 48's final netlist | `make check-floorplan`, `make check-scan`, run 48 |
| Static IR drop | the block's share, 1.5% per rail (half of the chip's 3%) | 0.17% on `VDD` and 0.16% on `VSS` in run 48 (held then to 3%), with feeds at the crossings of the chip's TopMetal2 stripes; not yet judged by a sign-off run against 1.5% | sign-off ir, grid and power checks, run 48 |
| Global-route overflow in macro channels | zero | run 67: none in any channel. Run 61: the tag channel over by 44 (Metal3 24, Metal5 16, 4 at its mouths) | `make check-channels`, runs 61 and 67 |
| Macro pins reached without DRC | every pin | run 61: the sign-off's routing check finds 33 shorts and 30 spacing violations, nearly all at the tag channel's west mouth and the spine beside it | sign-off routing check, run 61 |
| DRC, LVS, antennas | clean | run 61: the kit's DRC finds 27 markers (M2.a, M2.b, M3.b, M4.b) at the router's violations; LVS: 16 shorts, the router's; antennas: none | sign-off drc, lvs and antenna checks, run 61 |
| Revision B0 ECO | at most 150 cells | 27 added, none moved (`make b0-check-cells`); the five new flops on the arbiter's A0 leaf and in scan chain 3; frozen, equivalence, bench, goals and the kit's DRC pass; the ECO route added one Metal2 short (`clknet_arbiter_0`) to A0's, so LVS has 5 shorts | `make b0-eco`, B0 checks and sign-off of `signoff/rxdma_b0.toml`, run 48 |

## RTL freeze

The RTL is frozen at commit 36b8c26. Coverage joins CI from this revision.
A later change to `rtl/` needs a reason from a report, a review or a
failing test, named in its commit message. The outline that 52% starting
utilization gives for this netlist is in `doc/spec/floorplan.rst` (Core
size). The RTL has changed since as below. The last eight rows change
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
| 138cb49 | translator | a walk from the kept entry read by a way that no longer held its line, after an eviction between frames | `rxdma_entry_walk_tb` `+case=evict`, `+case=ahead_way` |

Each check named in the last eight rows failed on the RTL before its
commit and passes after it, except `rxdma_ahead_miss_tb` and the
`ahead_tried` proof, which guard the read ahead that 6077d7a added. The
benches are extra benches of both sign-off configurations. The two
equivalence proofs compare a unit with an older copy of itself, so they
hold up to 4ed323f and no longer after the functional changes above; they
stay in the tree outside CI.

## What is open

- A new layout. The RTL changed in function after run 61 (the last eight
  rows of the RTL freeze table), so A0 and B0 must be laid out again by
  `make signoff` and signed off. The sign-off figures in the table above
  and in `signoff/pending` are run 61's, on the RTL of c68e4a0. Run 67 took
  the changed RTL (up to 6077d7a) to the global route: placement -0.076 ns,
  tree -0.423 ns, global route -0.850 ns on the estimate (TNS -42.4), no
  channel overflow, hold met on the estimate (record 25).
- Timing after the global route. In run 67 the two worst paths each ran
  through a series of about 50 single-load rebuffer cells that the stage's
  setup repair strings and nothing took out: the coalescer's `input_mask`
  to a slot's `last` (-0.85 ns) and the translator's `host_high_pending` to
  `active_host` (-0.69 ns). Each series lies within about 40 um. Taking
  them out after the global route made the same paths worse (-2.81 ns
  on `active_host`, trial 69, record 25), so the series carry something
  that is not yet understood. The intake's window registers (`first_data`, `second_data`, from
  the translator's `park_token`) follow at -0.54 ns, and the read ahead's
  wide loads in the translator stand among the worst.
- Tag compare. The tag RAMs lead by 1.0 ns and the other SRAMs by 0.8 ns
  (e68f38e). In trial 66 the tag-to-bank path met at placement (+0.029 ns),
  and the global route read -0.594 ns (worst `c5_hit`, a tag read) against
  run 61's -1.275 ns on nearly the same RTL.
- Tag channel. Run 61's global route left the channel over by 44 tracks
  and its route left the shorts, DRC markers and LVS shorts listed in
  `signoff/pending` at the channel's west mouth. Trial 66 was over by 30
  and run 67 by none. Holding the request FIFO to a region beside the
  channel failed detailed placement's region check three times (trial 68),
  so it is not in the flow. Until trial 70 the channel also held about 520
  tie cells of the tag RAMs' constant pins, one for each pin; they are now
  shared by eight pins each.
- Clock tree. One `core_clk` register is 0.323 ns from the mean in run 67
  (limit 0.30). The typical-corner clock slew on the SGL cache's line
  buffers (485.5 ps against 150 in run 61) is open. `park_bank2/3` clock
  pins keep 0.38 ns of slew, over the tree script's own 0.33 ns aim.
- Hold buffers. Trial 66 used 727 (377 at the tree, 350 after the global
  route) against the plan's budget of about 900; run 61 used 1,387.
- Revision B0. The ECO keeps an A0 cell that the patch leaves without a
  load (run 61: the driver of `lookup_stall_next`) and removes only its
  net and wires. The patch proves every A0 net that it takes as equal to a
  B0 net, and every endpoint that the change reaches, with a SAT proof, and
  `make b0-patch-fault` must see run 61's patch (the arbiter flop's D pin
  moved alone) fail that proof at `fc_rx_ready`'s register, the difference
  that B0's equivalence check found then. On run 67's global-routed
  database as a stand-in, B0's frozen, equivalence, structure and RTL
  checks pass; the held route has been tried on no routed A0 database
  yet. B0's function checks (every extra bench of A0) pass on the patched
  RTL.
- Entry changes on hits. The read ahead (6077d7a, 138cb49) keeps four
  cycles a frame and a beat a cycle while an entry holds at least two
  one-beat frames or 48 bytes of a longer frame. Smaller entries and
  separate 64-byte buffers are slower (`signoff/pending`, `entry_rate`).
  The second half of 138cb49 (a step inside a verified line keeps the
  walk's way, not the way of an older read ahead) is run by
  `rxdma_entry_walk_tb` `+case=ahead_way`, which fails when the step takes
  the read ahead's way. That run places the read ahead during the frame
  before the change of way; a read ahead placed between frames, and a
  step out of that entry without a read ahead, are not reached by any run.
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
- Protocol models. The pipeline model has the read ahead and the kept
  entry; its run with a frame that steps over the kept entry is cut down
  to fit five minutes (`doc/spec/protocol.rst`).
- Routed-block repair. `make route-repair` is not in `make signoff`: on run
  61 each legalization undid its repair (-1.275 to -4.537 ns, record 24).
- Static IR drop. The block's share is now 1.5% per rail; run 48 read
  0.17% and 0.16%, but no sign-off has judged it against 1.5%.
- In scan mode, a `pcie_rst_n` pulse alone with the clocks stopped leaves
  the crossings' handshake waiting, and `fc_rx_ready` stays low until
  `pcie_rst_n` is pulsed again with both clocks running. The interface
  requires both pins to be pulsed together with the clocks stopped; the
  bench has no run for this case.
- The testbench leaves `scan_out` unchecked, because a stitched netlist
  drives it from the last flop of each chain; the RTL's tie to zero is
  proved in `make proofs`.
- The cell count is about 1.8 times the planned 32,000. Nothing was cut or
  added to move it; the plan's estimate is corrected by the synthesis figure.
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
tb/directed.mk bench-NAME` runs one of them on its own. `make coverage` runs the coverage check. CI (`.ci/run`) runs both,
side by side, and also the flow through global placement, the floorplan
check with its seeded faults, the four-state reset check, the
reset-domain crossing check (`make check-rdc`, with `make check-rdc-fault`)
and the early sign-off on the placed database. It first installs the Debian packages
that the checks call (make, patch, tcl, python3, git), after `apt-get
update`, and runs with an empty `HOME`. CI also runs `make proofs`, the SymbiYosys proofs in `proofs/`, and
`make proofs-fault`, which must see each proof fail on a seeded fault.
CI aims at 20 minutes. `.ci/run` with an empty `HOME` took 1,089 s on
commit c0b1f68, 1,027 s on 199a9a5 and 757 s on d8f4f2f here (9 steps
passed each time), beside flow runs. On d8cb32c it took about 28 minutes
with 10 of its 11 steps passed: the flow step failed on the starting
utilization (53.21%, with a tie cell for each tied pin). Outside CI, `make check-scan` shifts every
scan chain of a placed netlist, `make check-clocks` measures skew and the
SRAM branch on the clock tree, and `make check-channels` reads overflow per
macro channel from the global route; each has a `-fault` target that must
fail. The design is flat, so no separate flat-timing script is needed.
