# rxdma: receive DMA engine of a dual-port 4GFC HBA

`rxdma` takes received Fibre Channel frames from the FC-2 layer of a dual-port
4GFC avionics HBA, translates each payload byte's relative offset to a host
address through the per-exchange scatter-gather list, and writes the payload to
host memory through a PCIe Gen1 x4 core. It is one flat block in IHP SG13G2,
with 14 kit SRAMs, a 133 MHz core clock and a 125 MHz PCIe clock. Revision A0 is
the base design; revision B0, a functional ECO on the routed A0 layout, is not
made yet.

![Placement](runs/placement.png)

**Status.** Not signed off. The specification, interface, design review,
protocol models, full RTL, testbench and reference model are in, and all
twelve testbench runs pass (sign-off bench check on commit 5ea5819). The flow
places the full design on the designed floorplan, but placed slow-corner
timing is still short of the goal for this stage (within 5% of the period):
the worst paths are logic depth in the core pipeline, listed in the run
records. Clock tree, routing, GDS and the full sign-off have not been run.
Open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from the sign-off command's bench check on commit 5ea5819
(`signoff run signoff/rxdma.toml --only lock,design,bench`) and from the
placement runs recorded in `runs/` (run number given). A dash means not yet
measured.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Burst intake on hits | at least 1.06 GB/s | 1.064 GB/s | bench, workload run |
| Sustained intake, 20 interleaved exchanges | at least 0.85 GB/s | 0.945 GB/s | bench, workload run |
| Cycles per minimum frame of one exchange | at most 4 | 4.000 | bench, b2b run |
| Hit to translator | at most 8 cycles | assertion held in all 12 runs | bench |
| Mutants caught | at least 26 of 30, and 14 of 20 in control logic | 25 of 30 (open), control bar met | mutation check on 5ea5819 |
| Cell count | about 32,000 (estimate) | about 55,000 logic cells, 11,545 flops | synthesis of run 04 |
| `COALESCE_SLOTS` | 8 to 16 accepted | 8 (nearest 32,000) | `doc/spec/write_path.rst` |
| Starting utilization | 52% | 52.05% | run 03 |
| Outline | about 1.4:1, long side east-west | 2,590 x 1,855 um die, 1.40:1 | run 03 |
| Setup, core_clk 7.518 ns, slow corner | no violation | -2.22 ns after placement repair | run 06 |
| Hold, slow and fast corners | no violation | +0.187 ns slow, +0.154 ns fast (placement, ideal clocks; SRAM inputs at the fast corner wait for the tree) | run 03 |
| Port budgets (2.6, 3.6, 4.1 ns) | as specified | in the constraints; slack not yet met | run 06 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 (flow setting, floorplan check) | `make check-floorplan` |
| Power grid | Metal5 and TopMetal1 | Metal5 straps over every SRAM, TopMetal1 stripes | `make check-floorplan` |
| Static IR drop | within 3% per rail | - | not run |
| Global-route overflow in macro channels | zero | - | not run |
| Macro pins reached without DRC | every pin | - | not run |
| DRC, LVS, antennas | clean | - | not run |
| Revision B0 ECO | at most 150 cells | - | not started |


## What is open

- Placed setup timing at the slow corner: run 06 ends at -2.22 ns, against a
  goal of about -0.38 ns for this stage. The paths that hold it are logic depth
  in the core (the intake's use of `fc_rx_valid` without an input register,
  the translator's offset-to-address step, the parking pins), read in runs 05
  and 06. Commit 3da8250 shortens three of them and has not been placed yet.
- The SGL cache's `lookup_usable` input is held low, so a lookup miss never
  asks for its line itself; the frame parks and its park record asks. The function is right (all bench runs pass), but the read
  starts later than the specification describes. Connecting the wire made the
  interleave run write wrong bytes for one exchange, which is not yet
  explained.
- The cell count is about 1.7 times the planned 32,000. Nothing was cut or
  added to move it; the plan's estimate is corrected by the synthesis figure.
- Clock tree, routing, GDS, the full sign-off, the scan shift simulation,
  coverage, the power and drop checks and the revision B0 ECO have not been
  run.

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
| `flow/` | Flow scripts (setup, floorplan, pins, power grid, scan, placement) over OpenROAD-flow-scripts |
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
sign-off on the placed database.
