# rxdma: receive DMA engine of a dual-port 4GFC HBA

`rxdma` takes received Fibre Channel frames from the FC-2 layer of a dual-port
4GFC avionics HBA, translates each payload byte's relative offset to a host
address through the per-exchange scatter-gather list, and writes the payload to
host memory through a PCIe Gen1 x4 core. It is one flat block in IHP SG13G2,
with 14 kit SRAMs, a 133 MHz core clock and a 125 MHz PCIe clock. Revision A0 is
the base design; revision B0, a functional ECO on the routed A0 layout, is
made by a script on that layout and is not signed off either.

![Layout](runs/layout.png)

Routed layout of run 35 (commit 394b5d6), from its GDS: Metal1 to Metal5
and the TopMetal1 stripes. The 14 SRAMs are the four stacks crossed only by
Metal5; the spine and the through-bus corridor run north to
south between them. The global-route congestion of the same run is in
`runs/congestion_run35.png` and the placement of run 29 in
`runs/placement.png`.

**Status.** Not signed off. The specification, interface, design review
(both rounds), protocol models, full RTL, testbench and reference model are
in, and every testbench run passes on the RTL and the synthesized netlist.
The RTL is frozen at commit 36b8c26 (see below). `make signoff` rebuilds
the block from a clean checkout, places it on the designed floorplan, builds
the clock tree, routes it globally and in detail, fills it, writes the GDS
and the hand-off views, and runs the project's own checks and the whole
sign-off. Run 35 is the last run that went through all of it and through
the layout's sign-off groups; its misses are in `signoff/pending`. Its
results changed the floorplan (SRAMs that touched broke the kit's DRC),
the global route (a repair on the router's own parasitics) and the shift
constraints. Runs 38 and 39 rebuilt the block with those changes and both
stopped in the global route, where the tag channel stayed two tiles over
and the router's incremental rounds then took far too long. The cause was
the clock tree's spacing rule, and run 41 routed the same tree globally
without overflow and then in detail to 73 router violations after seven
passes (run 41, started by hand on run 39's tree, record 17). No run has
gone from a clean checkout to GDS since run 35.
Revision B0 is an RTL patch with its own bench; its ECO script on the
routed A0 database is described under "What is open".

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
| Testbench runs | all pass | 16 of 16 items on 39a9f09 (the 12 runs, both scan-mode reset runs), as on c3742eb and 22bd922 | sign-off bench check |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | 27 of 30 and 17 of 20 on 39a9f09 (26 of 30 on c3742eb) | mutation check |
| Line and branch coverage | 90% each (from RTL freeze) | 97.1% of lines, 96.2% of branches on 39a9f09 | coverage check, in CI from the freeze |
| Cell count | about 32,000 (estimate) | 58,043 logic cells (buffers and ties aside), 12,402 flops; the sign-off size check passes against its ceiling of 96,000 | size check on c3742eb |
| `COALESCE_SLOTS` | 8 to 16 accepted | 8 (nearest 32,000) | `doc/spec/write_path.rst` |
| Starting utilization | 52% | 52.14% | `make check-floorplan`, run 29 |
| Outline | about 1.4:1, long side east-west | core 2,589.6 x 1,844.6 um (1.404:1), die 2,609.87 x 1,869.17 um | same |
| Setup, core_clk 7.518 ns, slow corner | no violation | -0.093 ns, TNS -1.2 ns after placement (run 29); -0.443 ns, TNS -4.2 ns after the tree's repair (runs 29, 32, 35); routed and extracted, with no repair after the route: -6.094 ns, 2,468 of 26,056 endpoints (func), -0.309 ns at the typical corner (run 35); after the repair at the global route, -0.57 ns and TNS -12.6 ns on the router's estimate, and routed and extracted outside the sign-off command, before the antenna repair, -2.093 ns and TNS -282.9 ns (run 41) | sign-off slack check, run 35; own timing, run 41 |
| Tag compare to SGL bank address | one cycle | -0.012 ns after placement | run 29 |
| Hold, slow and fast corners | no violation | +0.182 ns slow, +0.099 ns fast after the tree (1,683 hold buffers); routed: -0.234 ns slow and -0.396 ns fast, both at `tag_ram0`'s pins; recovery in shift -1.158 ns from `core_rst_n`, which counted the tree's latency at the pin (own timing of the same database with the changed shift constraints: +1.94 ns) | sign-off slack check, run 35 |
| Clock skew, SRAM early branch | registers within 0.30 ns of the mean; SRAM lead 0.7 to 0.9 ns slow | met on run 35's tree with placement parasitics: `core_clk` within 0.281 ns and `pcie_clk` within 0.177 ns of the mean, every SRAM lead 0.761 ns or more at the slow corner, 38 of 38 items; not yet measured with routed parasitics, where `tag_ram0`'s clock pin arrives late at the fast corner | `make check-clocks`, run 35 |
| Port budgets (2.6, 3.6, 4.1 ns) | as specified | in the constraints; worst port path `fc_rx_keep[7]` to `fc_rx_ready`, -0.044 ns after placement | run 29 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 (flow setting, floorplan check) | `make check-floorplan` |
| Power grid | Metal5 and TopMetal1 | Metal5 straps over every SRAM, TopMetal1 stripes | `make check-floorplan` |
| Scan chains | eight, by location, shift | 8 chains (6 of 1,683 to 1,684 core_clk flops, 2 of 1,149 to 1,150 pcie_clk flops), mean hop 23.3 um (limit 60); every chain shifts on run 35's final netlist | `make check-floorplan`, `make check-scan`, run 35 |
| Static IR drop | within 3% per rail | passes on both rails, with feeds at the 420 (VSS) and 442 (VDD) crossings of the chip's TopMetal2 stripes; the sign-off power check passes on the final netlist | sign-off ir and power checks, run 35 |
| Global-route overflow in macro channels | zero | zero overflow anywhere (run 35); with the SRAMs set apart, 2 tiles one track over in the tag channel (run 39), and none once the gated clock sub-trees lost their double-spacing rule (run 41; `make check-channels`: no overflow in the 7 channels and their mouths) | global route of runs 35, 39 and 41; `make check-channels`, runs 29 and 41 |
| Macro pins reached without DRC | every pin | 99 router violations at the end of run 41's route stage (73 after the first seven passes, then the antenna repair's second route), 12 nets over the antenna rule; 812 router violations at the end of run 35's route stage (515 after the first seven passes, most at two SRAM corners and channel mouths beside the spine, then 812 after the antenna repair's re-route); 12 nets with antenna violations | run 35 (router's report) |
| DRC, LVS, antennas | clean | LVS: 23 shorts; routing: 275 rule violations (258 along `ctx_ram1`'s east side and south-east corner) and 116 shorts; antennas: 12 nets; the kit's DRC (run to its end after the session's route trials): 51 errors outside the SRAMs, all router violations at the same two places; its decks also report 774 NWell and 3,869 Metal2 spacing errors where stacked SRAMs touched, which the check leaves out as black boxes (the SRAMs now stand 7.2 um apart, not yet checked) | sign-off lvs, routing, antenna and drc checks, run 35 |
| Revision B0 ECO | at most 150 cells | 27 added, none moved (ECO script on run 35's layout); frozen, equiv and structure pass; 13 router faults within 40 um of the arbiter; layout, timing and decks not run | `make b0-eco`, sign-off of `signoff/rxdma_b0.toml`, run 35 |

## RTL freeze

The RTL is frozen at commit 36b8c26. The runs after it found no function
fault, and its placement meets the stage's timing goal. Coverage joins CI
from this revision. A later change to `rtl/` needs a reason from a report,
a review or a failing test, named in its commit message. The outline that
52% starting utilization gives for this netlist is in
`doc/spec/floorplan.rst` (Core size).

## What is open

- Detailed routing. `make signoff` on a clean checkout (run 35, eight
  threads) routed the full design in detail for seven passes in two hours,
  from a global route without overflow: 81,098, 43,732, 41,479, 3,690,
  1,218, 710 and 515 violations, nearly all Metal2 shorts and spacing, at
  the south-east corner of `ctx_ram1` (292), the tag channel's west mouth
  (158) and the east mouths of the SGL and tag channels (51). The Metal2
  reserve now covers the first two (run 37's global route), and the route
  stage's antenna repair runs in its own hook. With these changes, the
  SRAMs set apart and the repair after the global route, run 41's seven
  passes went from 53,882 to 73 violations in 68 minutes, and the stage
  ended at 99 after its antenna repair (record 17).
- Global route. With the stacked SRAMs 7.2 um apart (for the kit's DRC),
  the first route of runs 38 and 39 left one and two tiles one track over
  at the east end of the tag channel, where the SGL cache's gated clocks
  cross it with the tree's double-spacing rule. With the rule taken off
  the gated sub-trees, run 39's tree routed without overflow (run 41). The
  route is still allowed to go on over a few tiles, and `make
  check-channels` fails if it does.
- Timing of the routed block. Run 35's global route detoured 1,274 nets
  by more than 300 um around the channel ends, which the placement
  estimate cannot see, so the route read -5.06 ns against -0.443 ns after
  the tree (record 17). Design and setup are now repaired after the global
  route on the router's parasitics (`flow/rxdma/grt_repair.tcl`). Hold is
  repaired only after the tree, because the flow's hold repair at the
  global route did not finish in the over-full tag channel. A repair on the
  routed block (`flow/rxdma/route_repair.tcl`) runs on a copy of run 35's
  route but is not part of the flow (record 17).
- The four-state reset check passes, but in it the translator's assertion
  that the carry-select host sum equals the entry sum
  (`rtl/rxdma_translator.sv`, line 559) reports 1,197 errors, because it
  compares data registers without reset while they are still unknown. The
  assertion holds in every two-state bench run. It has not been changed.
- `park_bank2/3` clock pins keep 0.38 ns of slew, over the tree script's
  own 0.33 ns aim.
- Mutation survivors on 39a9f09: 24, 30 (all) and 100, 106, 110 (control);
  6 survived on e05db99 and c3742eb. The core-reset run now ends with stale
  completions returning during the reset sweep and a STATUS read as the
  first access, which must find the block idle. The sign-off mutation check
  on 39a9f09 now catches mutant 6 (27 of 30). On a copy of the RTL with
  mutant 6 applied by hand (a read's stale mark dropped), STATUS reads
  0x00000000 instead of 0x00000001. The kill rests on a margin of about two
  cycles between the STATUS read and the end of the mutant's discard, by
  reading of the RTL. The other five change nothing that a port shows, by the
  following arguments, which are not proofs. 24: a replay of the exchange
  that finishes in the same cycle is never selected, because a queued
  replay stays valid until its own finish. 100: the flag is loaded in the
  cycle the translator leaves idle, and every reset puts it in idle. 106:
  `c4_line` is read only while a slot is valid or in the fill's compare,
  where both designs hold the same line. 110: the fill's probe state always
  has the lookup stall set, which already blocks injection; a k-induction
  proof of `fill_state != F_PROBE || lookup_stall` (SymbiYosys, run outside
  the repository) holds. 30: way-1 tags left by the reset sweep are never
  read before a context write's own line sweep clears them. Monitors for
  these invariants, bound into the 21 runs in a scratch copy, saw no
  violation. The bench also does not catch the hazard that the injection
  block guards against: with the stall masked in a scratch copy, probes
  entered during the fill's probe in every run and all runs still passed.
- In scan mode, a `pcie_rst_n` pulse alone with the clocks stopped leaves
  the crossings' handshake waiting, and `fc_rx_ready` stays low until
  `pcie_rst_n` is pulsed again with both clocks running (a scratch probe
  in simulation showed it). The interface now requires both pins to be
  pulsed together with the clocks stopped; the bench has no run for this
  case.
- A configuration frame followed by a data frame whose header waits behind
  the configuration operation (the intake's resume path) is not counted as
  dropped if a PCIe-reset flush ends it there. Found by reading the RTL
  while fixing the flush count; not simulated.
- The testbench no longer checks `scan_out` in functional mode, because a
  stitched netlist drives it from the last flop of each chain, so the RTL's
  tie of `scan_out` to zero is checked by no test.
- The cell count is about 1.8 times the planned 32,000. Nothing was cut or
  added to move it; the plan's estimate is corrected by the synthesis figure.
- Revision B0. `make b0-eco` makes B0 on the routed A0 database (see
  `doc/integration.rst`, Revisions). It has run only on run 35's layout,
  where 27 cells were added, the frozen, equiv and structure checks of
  `signoff/rxdma_b0.toml` passed and the scan chains shift. The new cells
  are placed on free sites clear of A0's wires, but the route of the
  changed nets still left 13 Metal2 faults within 40 um of the arbiter,
  and the router reworked 342 nets where 45 changed (its count for the
  block 1,163 against A0's 812). The flip-flops find no site with nothing
  over their pins. A route with A0's nets held, from the DEF, is not tried. The layout, timing, decks and
  function groups have not been run on B0, and B0 has not been made on run
  39's layout.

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
| `tests/` | Test inputs: `cases/` written here, `fixtures/` taken from elsewhere, `faults/` seeded faults |

## Tools

The project needs the `signoff` command (the project's sign-off, installed on
the machine), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, KLayout, rumur (Debian package, for `make model`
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
sign-off on the placed database. Outside CI, `make check-scan` shifts every
scan chain of a placed netlist, `make check-clocks` measures skew and the
SRAM branch on the clock tree, and `make check-channels` reads overflow per
macro channel from the global route; each has a `-fault` target that must
fail. The design is flat, so no separate flat-timing script is needed.
