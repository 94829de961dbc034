# rxdma: receive DMA engine of a dual-port 4GFC HBA

`rxdma` takes received Fibre Channel frames from the FC-2 layer of a dual-port
4GFC avionics HBA, translates each payload byte's relative offset to a host
address through the per-exchange scatter-gather list, and writes the payload to
host memory through a PCIe Gen1 x4 core. It is one flat block in IHP SG13G2,
with 14 kit SRAMs, a 133 MHz core clock and a 125 MHz PCIe clock. Revision A0 is
the base design; revision B0, a functional ECO on the routed A0 layout, is not
made yet.

![Placement](runs/placement.png)

Placement of run 20 (commit dd64f85): SRAMs grey, `core_clk` flops blue,
`pcie_clk` flops orange.

**Status.** Not signed off, and the trial netlist is not yet closed. The
specification, interface, design review (both rounds), protocol models, full
RTL, testbench and reference model are in, and every testbench run passes.
The flow places the full design on the designed floorplan, builds the clock
tree with the SRAM early branch (`make check-clocks` passes at both
corners), and runs global route, but placed slow-corner setup still misses
the goal for this stage (about -0.38 ns) and the global route does not reach
zero overflow, so detailed routing, GDS and the full sign-off have not been
run. Open items are listed in `signoff/pending` and below.

## Targets and results

Function figures come from the sign-off command on commit dd64f85
(`signoff run signoff/rxdma.toml --only lock,design,bench,mutants`, and
`--only coverage`), and physical figures from the runs recorded in `runs/`
(run number given). A dash means not yet measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Burst intake on hits | at least 1.06 GB/s | 1.064 GB/s | bench, workload run |
| Sustained intake, 20 interleaved exchanges | at least 0.85 GB/s | 0.944 GB/s | bench, workload run |
| Cycles per minimum frame of one exchange | at most 4 | 4.000 | bench, b2b run |
| Hit to translator | at most 8 cycles | assertion held in every run | bench |
| Testbench runs | all pass | 16 of 16 items: the 12 runs and both scan-mode reset bench runs pass on dd64f85 | sign-off bench check |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | 27 of 30 (26 by the main bench alone); 15 of 20 in control logic | mutation check |
| Line and branch coverage | 90% each (from RTL freeze) | 97.1% of lines, 95.9% of branches (not yet in CI) | coverage check |
| Cell count | about 32,000 (estimate) | about 57,750 logic cells, 12,337 flops | synthesis of run 17 |
| `COALESCE_SLOTS` | 8 to 16 accepted | 8 (nearest 32,000) | `doc/spec/write_path.rst` |
| Starting utilization | 52% | 52.09% | run 17, `make check-floorplan` |
| Outline | about 1.4:1, long side east-west | core 2,587 x 1,845 um, 1.40:1 | run 17 |
| Setup, core_clk 7.518 ns, slow corner | no violation | -0.929 ns, TNS -82 ns after placement repair | run 20 (dd64f85) |
| Setup after the clock tree | no violation | -3.20 ns, TNS -663 ns | run 17 |
| Hold, slow and fast corners | no violation | +0.129 ns slow, +0.100 ns fast after the tree | run 17 |
| Clock skew, SRAM early branch | registers within 0.30 ns of the mean; SRAM lead 0.7 to 0.9 ns slow | within 0.238/0.208 ns; lead 0.713 to 0.893 ns | run 17, `make check-clocks` |
| Port budgets (2.6, 3.6, 4.1 ns) | as specified | in the constraints; `pcie_wr_ready` input -0.17 ns at placement | run 20 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 (flow setting, floorplan check) | `make check-floorplan` |
| Power grid | Metal5 and TopMetal1 | Metal5 straps over every SRAM, TopMetal1 stripes | `make check-floorplan` |
| Scan chains shift | every chain | 8 of 8 on run 07's placed netlist | `make check-scan` |
| Static IR drop | within 3% per rail | - | not run |
| Global-route overflow in macro channels | zero | not met: full route of run 10 stayed near 87,000 after 25 congestion iterations; single-iteration route of run 17 189,494 | runs 10 and 17 |
| Macro pins reached without DRC | every pin | - | not run |
| DRC, LVS, antennas | clean | - | not run |
| Revision B0 ECO | at most 150 cells | - | not started |

## What is open

- Placed setup timing at the slow corner. Runs 10 to 20 took the paths that
  runs 06 to 09 left (the walk step, reset recovery, `pcie_cpl_ready`) out
  of the list, and run 17 reached TNS -508 ns, but its worst path was the
  translator's 58-bit next line pointer, which synthesis turned into a
  ripple of about 50 gates in three different forms (runs 11, 17 and 19).
  Commit dd64f85 sums its parts into registers, and run 20 reaches -0.929 ns
  (TNS -82 ns), with the translator's offset and host address steps now
  worst.
  The records are `runs/10_placement_paths_and_fanout.rst` and
  `runs/11_east_strip_and_next_line.rst`.
- Global route overflows. The full route of run 10 did not converge; a
  wider east strip (300 um) took the overflow out of the strip, but the
  vertical layers (Metal2, Metal4) stay over capacity across the north half
  of the core. Cell padding (run 12) and the placer's routability mode
  (run 18) did not help. Detailed routing waits for a clean global route.
- A reset-stress test outside the bench (PCIe resets in mid-traffic, 18
  seeds) saw an unexpected full-window write of the first data frame after a
  PCIe reset in 2 seeds. The cause is not found; the test was not kept in
  the repository and has to be written again.
- The mutation check on dd64f85 meets both bars, but 3 mutants of the full
  draw and 5 of the control draw survive. Five were traced to changes that
  no port shows (a read's stale mark held only during the core-reset drain,
  a replay chosen in the cycle its exchange writes back, way 1 of the reset
  tag sweep, a flag that is reset before every use, the fill line in
  `c4_line` during a fill's tag window); these readings are not backed by a
  proof. Two are test gaps: a next line pointer whose bits 39:20 are kept
  while bit 29 is set (no bench SGL crosses such a line), and the fill probe
  term of the SGL cache's injection block, not yet analyzed.
- In scan mode, a `pcie_rst_n` pulse alone with the clocks stopped does not
  reset the PCIe side's crossing handshake, so the crossings could stay
  stopped until both reset pins are pulsed. Found by reading the RTL; not
  simulated.
- The cell count is about 1.8 times the planned 32,000. Nothing was cut or
  added to move it; the plan's estimate is corrected by the synthesis figure.
- Detailed routing, GDS, the full sign-off, the power and drop checks, RTL
  freeze and the revision B0 ECO have not been run.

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
check). Coverage (`--only coverage`) is measured outside CI until RTL freeze. CI (`.ci/run`) also runs the flow through global placement, the
floorplan check with its seeded fault, the four-state reset check and the early
sign-off on the placed database. Outside CI, `make check-scan` shifts every scan
chain of a placed netlist, `make check-clocks` measures skew and the SRAM
branch on the clock tree, and `make check-channels` reads overflow per macro
channel from the global route; each has a `-fault` target that must fail. The
design is flat, so no separate flat-timing script is needed.
