# rxdma: receive DMA engine of a dual-port 4GFC HBA

`rxdma` takes received Fibre Channel frames from the FC-2 layer of a dual-port
4GFC avionics HBA, translates each payload byte's relative offset to a host
address through the per-exchange scatter-gather list, and writes the payload to
host memory through a PCIe Gen1 x4 core. It is one flat block in IHP SG13G2,
with 14 kit SRAMs, a 133 MHz core clock and a 125 MHz PCIe clock. Revision A0 is
the base design; revision B0, a functional ECO on the routed A0 layout, is not
made yet.

![Placement](runs/placement.png)

**Status.** Not signed off, and the trial netlist is not yet closed. The
specification, interface, design review (both rounds), protocol models, full
RTL, testbench and reference model are in. Six cases of a second review of
the plan are fixed or shown to be handled, each with a directed testbench
phase (`doc/design_review.rst`, second review). The flow places the full
design on the designed floorplan, builds the clock tree with the SRAM early
branch, and runs a first global route, but placed slow-corner timing misses
the goal for this stage by about 2.3 ns in three well-founded attempts
(runs 06, 07 and 08), and the global route overflows because the vertical
routing layers are short over the whole core, so detailed routing, GDS and
the full sign-off have not been run.
Open items are listed in `signoff/pending` and below.

## Targets and results

Bench figures come from the sign-off command's bench check on commit 7bdba93
(`signoff run signoff/rxdma.toml --only lock,design,bench,mutants`; the bench
passed all 16 items in 2,035 s), and physical figures from the runs recorded
in `runs/` (run number given). A dash means not yet measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Burst intake on hits | at least 1.06 GB/s | 1.064 GB/s | bench, workload run |
| Sustained intake, 20 interleaved exchanges | at least 0.85 GB/s | 0.945 GB/s | bench, workload run |
| Cycles per minimum frame of one exchange | at most 4 | 4.000 | bench, b2b run |
| Hit to translator | at most 8 cycles | assertion held in every run | bench |
| Testbench runs | all 12 pass | 12 of 12 on 7bdba93 | sign-off bench check |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | 25 of 30 (open), control bar met | mutation check on 7bdba93 |
| Cell count | about 32,000 (estimate) | about 56,200 logic cells, 11,902 flops | synthesis of run 08 |
| `COALESCE_SLOTS` | 8 to 16 accepted | 8 (nearest 32,000) | `doc/spec/write_path.rst` |
| Starting utilization | 52% | 52.05% | run 03 |
| Outline | about 1.4:1, long side east-west | 2,590 x 1,855 um die, 1.40:1 | run 03 |
| Setup, core_clk 7.518 ns, slow corner | no violation | -2.71 ns after placement repair (-2.63 ns at density 0.45, not kept) | runs 08 and 09 |
| Setup after the clock tree | no violation | -3.80 ns | run 07, clock tree trial |
| Hold, slow and fast corners | no violation | +0.215 ns slow, +0.099 ns fast after the tree | run 07, clock tree trial |
| Clock skew, SRAM early branch | registers within 0.30 ns of the mean; SRAM lead 0.7 to 0.9 ns slow | within 0.21/0.23 ns; lead 0.77 to 0.82 ns | run 07, `make check-clocks` |
| Port budgets (2.6, 3.6, 4.1 ns) | as specified | in the constraints; slack not met (`pcie_cpl_ready` -1.68 ns) | run 08 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 (flow setting, floorplan check) | `make check-floorplan` |
| Power grid | Metal5 and TopMetal1 | Metal5 straps over every SRAM, TopMetal1 stripes | `make check-floorplan` |
| Scan chains shift | every chain | 8 of 8 on run 07's placed netlist | `make check-scan` |
| Static IR drop | within 3% per rail | - | not run |
| Global-route overflow in macro channels | zero | 40 channel regions and layers overflow, total 235,899 (single-iteration route at placement) | run 07, `make check-channels` |
| Macro pins reached without DRC | every pin | - | not run |
| DRC, LVS, antennas | clean | - | not run |
| Revision B0 ECO | at most 150 cells | - | not started |

## What is open

- Placed setup timing at the slow corner: runs 06, 07 and 08 end at -2.22,
  -2.72 and -2.71 ns against a goal of about -0.38 ns. The worst path is the
  translator's walk step into the parking reader's bank address (about 45
  cells in one cycle), and legalization undoes about 0.9 ns of what repair
  gains (run 08). The next steps are in the run 08 record.
- Global route overflows: Metal2 and Metal4, the vertical layers, are short
  over the whole core (90% and 87% of capacity in run 07, more with the
  lower density of run 09), and the east-wing channels and the first parking
  channel overflow most. Detailed routing waits for a clean global route.
- A reset-stress test outside the bench (PCIe resets in mid-traffic, 18
  seeds) saw an unexpected full-window write of the first data frame after a
  PCIe reset in 2 seeds. The cause is not found.
- The mutation check catches 25 of 30 (bar 26). The survivors are named in
  `signoff/pending`; two of them are visible only in scan mode or while the
  reset drain holds the stream, and the others want sharper bench phases.
- The cell count is about 1.75 times the planned 32,000. Nothing was cut or
  added to move it; the plan's estimate is corrected by the synthesis figure.
- Detailed routing, GDS, the full sign-off, coverage, the power and drop
  checks, RTL freeze and the revision B0 ECO have not been run.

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
testbench run and the mutation check). CI (`.ci/run`) also runs the flow through global placement, the
floorplan check with its seeded fault, the four-state reset check and the early
sign-off on the placed database. Outside CI, `make check-scan` shifts every scan
chain of a placed netlist, `make check-clocks` measures skew and the SRAM
branch on the clock tree, and `make check-channels` reads overflow per macro
channel from the global route; each has a `-fault` target that must fail. The
design is flat, so no separate flat-timing script is needed.
