Integration notes
=================

``rxdma`` is one flat hard block in IHP SG13G2 that sits between the FC-2
receive buffer manager and the PCIe core. Its signals are routed on Metal1 to
Metal5, its supply pins are the TopMetal1 stripes, and the chip owns
TopMetal2 above it. The ports, formats and registers are in the interface
document, and the reasons for the figures below are in the specification.
Figures without another source come from run 48 (``make signoff`` on a clean
checkout of commit a801130) and from the hand-off views written from its
databases.

Outline and pins
----------------

The die is 2,609.87 x 1,869.17 um with its origin at the lower-left corner,
and the core sits 10 um inside it. The FC-2 receive buffer manager abuts the
west edge, the PCIe core lies about 1 mm to the east, and the transmit DMA's
144-bit bus enters at the north edge and leaves at the south edge. The
abstract blocks Metal1 to TopMetal1 over the whole die, so the chip routes
nothing across the block below TopMetal2.

Pins on the west and east edges are on Metal3 at a pitch of 2.52 um, and the
through-bus pins are on Metal2 at 0.96 um. Every bus runs bit 0 first, so bit
0 is the northernmost bit on the west and east edges and the westernmost on
the north and south edges. ``rxdma_pins.csv`` gives every pin with its centre.

.. list-table:: Pin groups along each edge (y or x of the first and last pin centre)
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Span (um)
   * - West, north to south
     - ``core_clk``, ``core_rst_n``, ``fc_rx_valid``, ``fc_rx_ready``,
       ``fc_rx_sof``, ``fc_rx_eof``, ``fc_rx_keep[0:7]``, ``fc_rx_data[0:63]``
     - y 1,269.66 to 1,075.62
   * - West, continued
     - ``cfg_rsp_valid``, ``cfg_rsp_ready``, ``cfg_rsp_last``,
       ``cfg_rsp_data[0:31]``, ``scan_en``, ``scan_mode``, ``scan_in[0:7]``,
       ``scan_out[0:7]``
     - y 1,073.10 to 942.06
   * - East, north to south
     - ``pcie_cpl_valid``, ``pcie_cpl_ready``, ``pcie_cpl_last``,
       ``pcie_cpl_tag[0:2]``, ``pcie_cpl_status[0:2]``, ``pcie_cpl_data[0:63]``
     - y 1,777.86 to 1,596.42
   * - East
     - ``pcie_rd_valid``, ``pcie_rd_ready``, ``pcie_rd_tag[0:2]``,
       ``pcie_rd_addr[0:63]``
     - y 1,482.60 to 1,311.24
   * - East
     - ``pcie_clk``, ``pcie_rst_n``
     - y 662.76 to 660.24
   * - East
     - ``pcie_wr_valid``, ``pcie_wr_ready``, ``pcie_wr_sop``, ``pcie_wr_eop``,
       ``pcie_wr_len[0:5]``, ``pcie_wr_first_be[0:3]``,
       ``pcie_wr_last_be[0:3]``, ``pcie_wr_data[0:63]``
     - y 300.30 to 96.18
   * - North, west to east
     - ``txbus_in[0:143]``
     - x 1,146.24 to 1,283.52
   * - South, west to east
     - ``txbus_out[0:143]``, each straight below its input
     - x 1,146.24 to 1,283.52

Clocks and port budgets
-----------------------

``core_clk`` (7.518 ns) and ``pcie_clk`` (8.0 ns) are asynchronous to each
other and must not be timed together. Inside the block, every path between
them passes a Gray-pointer FIFO or a two-stage synchronizer and is bounded by
``set_max_delay 7.5`` with no hold check.

Every port budget counts from the mean clock arrival at the block's own
registers, not from the clock pin. The neighbour's registers must therefore
be clocked as late as the block's registers, which is the arrival at the
block's clock pin plus the insertion delay below. The timing models carry
that delay as the clock pin's clock tree path, so a chip clock tree that
reads them balances to it.

.. list-table:: Clock insertion delay (run 48, hand-off parasitics)
   :header-rows: 1

   * - Clock
     - Period
     - Registers' mean, slow
     - Registers' mean, fast
     - Model's clock tree path, slow
     - Model's clock tree path, fast
   * - ``core_clk``
     - 7.518 ns
     - 2.650 ns
     - 1.159 ns
     - 1.111 to 3.114 ns
     - 0.557 to 1.579 ns
   * - ``pcie_clk``
     - 8.0 ns
     - 1.664 ns
     - 0.713 ns
     - 0.504 to 1.624 ns
     - 0.252 to 0.760 ns

The models' range runs from the earliest to the latest sink of each tree,
SRAMs and clock gates included. On run 48's clock tree database,
``make check-clocks`` put every ``core_clk`` register within 0.271 ns of its
mean at the slow corner (0.226 ns fast) and every ``pcie_clk`` register within
0.145 ns (0.102 ns), against the project's 0.30 ns. The neighbour's own
skew comes out of its budget.

.. list-table:: Port budgets (time outside the block, input and output)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Driver and load assumed
   * - ``fc_rx_*``, ``cfg_rsp_*``, ``scan_in``, ``scan_out``
     - ``core_clk``, or the chain's clock for scan
     - 2.6 ns
     - ``sg13g2_buf_2``, 10 fF
   * - ``pcie_wr_*``, ``pcie_rd_*``, ``pcie_cpl_*``
     - ``pcie_clk``
     - 3.6 ns
     - ``sg13g2_buf_2``, 175 fF (about 1 mm of wire)
   * - ``txbus_in``, ``txbus_out``
     - ``core_clk``
     - 4.1 ns at each end
     - ``sg13g2_buf_2``, 20 fF

The neighbour meets the rest of the period. In scan shift the scan ports get
8.0 ns of the 20 ns period and the functional ports keep their budgets.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. The path from the pin is bounded
like a crossing (7.5 ns, no hold relation to either clock), so the chip may
drive the pins from any clock or from none. Either reset may be asserted
alone at any time, and the other domain then keeps working, as long as both
clocks run:

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - ``core_rst_n`` or ``pcie_rst_n`` alone
     - Both clocks must run while it is asserted. ``fc_rx_ready`` stays low
       until the crossings have been emptied and the 256-cycle sweep has run.
   * - Both resets, clocks running
     - Allowed at any time.
   * - Any reset with a clock stopped
     - Only in scan mode (``scan_mode`` high), and both pins must be pulsed
       together. A ``pcie_rst_n`` pulse alone leaves the crossings waiting
       until ``pcie_rst_n`` is pulsed again with both clocks running.
       Afterwards ``scan_mode`` must be low when the clocks start, or the
       pins must stay low until ``core_clk`` has given an edge, because the
       line request and the coalescer clear only at a ``core_clk`` edge.

What each domain drops or keeps on a reset of the other is given in the
interface document (Resets).

Test
----

.. list-table:: Modes and their case values
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 7.518 ns and 8.0 ns
   * - ``shift``
     - 1
     - 1
     - both 20 ns (50 MHz)

In shift every flop takes its scan input and every clock gate is open, and
the resets come straight from their pins. The SRAMs' BIST ports are tied off.

.. list-table:: Scan chains (run 48)
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 5
     - ``scan_in[0:5]``, ``scan_out[0:5]``
     - ``core_clk``
     - 1,684 each (chain 5: 1,683)
   * - 6, 7
     - ``scan_in[6:7]``, ``scan_out[6:7]``
     - ``pcie_clk``
     - 1,150 and 1,149

No chain mixes the two clocks, so no lockup latch is needed, and a chain
shifts on the rising edge of its own clock pin. ``make check-scan`` shifts a
pseudo-random stream through every chain of a netlist in Icarus with the
kit's cell and SRAM models and fails on a wrong bit or length. On run 48's
final netlist every chain shifted its stream out after exactly its length.
Shift timing itself is judged by static timing in the ``shift`` mode. B0 adds
five flops to chain 3, and its chains shift as well (run 48's B0 netlist).

Power
-----

The block's supply pins are the ``VDD`` and ``VSS`` stripes on TopMetal1,
2.2 um wide at 75.6 um, which run north-south over the whole die. Metal5
carries straps over the SRAMs. The block has no ring and nothing on
TopMetal2, so the chip feeds it from TopMetal2 stripes laid across it as
below, with a TopVia2 array wherever a stripe crosses a TopMetal1 stripe of
its own net.

.. list-table:: TopMetal2 supply stripes that the drop figures assume
   :header-rows: 1

   * - Item
     - Value
   * - Direction
     - East-west, over the block's whole width
   * - Width
     - 10 um
   * - Pitch
     - 150 um from one ``VDD`` stripe to the next, and the same for ``VSS``
   * - Offset
     - ``VDD`` centres at 37.5 + 150k um and ``VSS`` centres at
       112.5 + 150k um above the block's origin
   * - Crossings (feed points)
     - 442 on ``VDD`` and 420 on ``VSS``

In other words, the chip places the block with its origin 37.5 um below the
centre of one of its ``VDD`` stripes. ``make ir-sources`` writes the
crossings into the sign-off configuration as each net's supply sources, and
must be run again if the outline or the offsets change.

The block's share of the chip's 3% static drop is 1.5% on each rail (18 mV),
measured from those crossings; the chip's grid above them must keep to the
other 1.5%. In run 48 the sign-off put the block at 131 mW (typical corner,
the bench's workload) and its worst static drop at 2.08 mV on ``VDD`` and
1.91 mV on ``VSS`` (0.17% and 0.16%), about a ninth of its share.

We chose the pitch from an estimate of the block's current made before any
power figure existed: at 133 MHz and 1.2 V, about 50 mW for the flops and
their tree, 20 to 50 mW of logic and 120 mW for the 14 SRAMs accessed every
cycle, 220 mW at most, planned as 0.25 A a rail. A TopMetal1 stripe sags by
only 0.1 mV between feed points 150 um apart, so the feed pitch barely moves
the block's own drop. It is set by the chip's stripes instead: a 10 um
TopMetal2 stripe held at its nominal voltage at the block's west and east
edges and carrying a 150 um band's 20 mA sags by 9.6 mV (0.8%) in the middle.
Twice the pitch would double that.

Hand-off views
--------------

``make handoff`` writes the views of A0 into ``build/handoff/a0`` and
``make b0-handoff`` those of B0 into ``build/handoff/b0``, each from its
routed database:

========================  =====================================================
File                      Contents
========================  =====================================================
``rxdma.gds``             Layout, with the SRAMs merged
``rxdma.lef``             Abstract: outline, signal pins, ``VDD`` (USE POWER)
                          and ``VSS`` (USE GROUND) on TopMetal1, obstructions
                          on Metal1 to TopMetal1
``rxdma_slow.lib``        Timing model at the slow corner (1.08 V, 125 C)
``rxdma_fast.lib``        Timing model at the fast corner (1.32 V, -40 C)
``rxdma.v``               Netlist without supply pins
``rxdma_pg.v``            Netlist with ``VDD`` and ``VSS`` on every cell
``rxdma_slow.spef``       Parasitics for the slow corner
``rxdma_fast.spef``       Parasitics for the fast corner
``rxdma_typ.spef``        Parasitics at the nominal rules
``rxdma_func.sdc``        Constraints of the functional mode
``rxdma_shift.sdc``       Constraints of the scan shift mode
``rxdma_pins.csv``        Every signal pin with its edge, layer and centre, in
                          order along each edge
========================  =====================================================

Parasitics
~~~~~~~~~~

The kit has one calibrated extraction rule file, the one that the flow uses,
and it describes nominal wires. It also holds minimum, nominal and maximum
decks made with open-source tools, but their nominal deck differs from the
calibrated one by up to a factor of three in coupling capacitance, and the
kit's own setup leaves them unused. The flow extracts one corner. The corner
SPEFs therefore rest on one nominal extraction with the calibrated rules
(``rxdma_typ.spef``, the same as the flow's own), with every capacitance
scaled by 1.12 for the slow corner and by 0.88 for the fast one and the
resistance left at its nominal value. This is how the sign-off extracts its
corners, so the views time the block as it was signed off. They are not
corner extractions, and a chip that has corner rules of its own should
extract the block again from its GDS.

Constraints
~~~~~~~~~~~

The project's constraints of each mode are read on the final database with
both corners and propagated clocks and written back by OpenSTA's
``write_sdc``. The copy sources nothing and defines no procedure. Clocks,
uncertainty, case values, loads, drivers, derates and exceptions carry their
values, and every port delay names the register that it counts from
(``-reference_pin``), the one whose clock arrival lies nearest its clock's
mean at both corners. A netlist other than ``rxdma.v`` needs the constraints
resolved again.

The check reads each copy back in a fresh session with the corner SPEFs and
compares the worst setup and hold slack of every path group, and of the paths
from the inputs and to the outputs of each clock, at both corners. On run
48's A0 all 40 figures of each mode came back equal, for example:

.. list-table:: Worst slack with the hand-off views, A0 of run 48 (ns)
   :header-rows: 1

   * - Mode, group
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``func``, ``core_clk``
     - -1.645
     - 2.542
     - 0.214
     - -0.082
   * - ``func``, ``pcie_clk``
     - 0.069
     - 2.672
     - 0.320
     - 0.083
   * - ``func``, path delay
     - 3.036
     - 5.797
     -
     -
   * - ``shift``, ``core_clk``
     - 9.853
     - 10.930
     - 0.214
     - -0.082

These are the sign-off's own figures for run 48 (setup -1.645 ns at the slow
corner, hold -0.082 ns at the fast one), so the views reproduce the timing
that the block was signed off with, misses included.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in a session with
its corner alone, from the functional constraints without the driving cell,
since the chip's own driver takes its place. ``VDD`` and ``VSS`` appear as
pins without arcs. The check places the model in a wrapper and times it and
the block at the same corner with the same constraints, each port delayed
0 ns from its clock pin, with no uncertainty and no driver. It fails where
the model asks more than 10 ps less of the chip than the block needs: a lower
setup or hold requirement, a shorter longest clock to output, or a longer
shortest clock to output.

On run 48's A0 the check fails on every sampled input and on several
outputs. The table gives a few ports of each interface (``make handoff``,
figures in ns, model less block).

.. list-table:: Timing models against the block, A0 of run 48 (ns)
   :header-rows: 1

   * - Port
     - Figure
     - Block, slow
     - Model less block, slow
     - Block, fast
     - Model less block, fast
   * - ``fc_rx_valid``
     - setup, hold
     - 2.436, 1.155
     - -0.311, -0.153
     - 0.775, 0.593
     - -0.125, -0.065
   * - ``fc_rx_data[63]``
     - setup, hold
     - 0.379, 1.773
     - -0.191, -0.129
     - -0.091, 0.848
     - -0.077, -0.059
   * - ``fc_rx_ready``
     - clock to output, longest and shortest
     - 3.167, 2.816
     - +0.017, +0.014
     - 1.357, 1.209
     - +0.006, +0.004
   * - ``cfg_rsp_ready``
     - setup, hold
     - 2.235, 1.235
     - -0.293, -0.148
     - 0.759, 0.607
     - -0.121, -0.065
   * - ``cfg_rsp_data[31]``
     - clock to output
     - 3.007, 2.689
     - +0.046, +0.035
     - 1.295, 1.161
     - +0.019, +0.014
   * - ``txbus_in[0]``
     - setup, hold
     - -0.876, 1.283
     - -0.144, -0.143
     - -0.470, 0.636
     - -0.064, -0.064
   * - ``txbus_out[0]``
     - clock to output
     - 2.747, 2.471
     - +0.007, +0.006
     - 1.229, 1.107
     - +0.002, +0.002
   * - ``pcie_wr_ready``
     - setup, hold
     - 2.653, 0.328
     - -0.237, -0.096
     - 0.872, 0.226
     - -0.092, -0.040
   * - ``pcie_wr_valid``
     - clock to output
     - 2.846, 2.451
     - +0.128, +0.099
     - 1.209, 1.041
     - +0.042, +0.032
   * - ``pcie_rd_ready``
     - setup, hold
     - 1.966, 0.746
     - -0.203, -0.089
     - 0.678, 0.353
     - -0.084, -0.039
   * - ``pcie_rd_valid``
     - clock to output
     - 2.411, 2.142
     - +0.080, +0.063
     - 1.024, 0.912
     - +0.034, +0.029
   * - ``pcie_cpl_valid``
     - setup, hold
     - 1.288, 0.013
     - -0.171, -0.130
     - 0.383, 0.118
     - -0.069, -0.054
   * - ``pcie_cpl_ready``
     - clock to output
     - 4.685, 2.366
     - +0.005, +1.695
     - 1.898, 1.019
     - +0.002, +0.645

Two faults of the models account for the differences. First,
``write_timing_model`` leaves out the 5% derates: a model written with them
is the same file as one written without them (seen on the flow's gcd example).
The chip's own derates scale the model's delay arcs, so clock to output
comes out close, but nothing scales its setup and hold values, which miss
the late derate on the block's input paths and the early derate on its clock
tree. The inputs are therefore optimistic by up to 0.31 ns in setup and
0.16 ns in hold at the slow corner, and by 0.13 ns and 0.07 ns at the fast
one. Second, each output has one clock-to-output arc, taken from its longest
path, so an output fed from registers at different depths keeps only its
longest time (``pcie_cpl_ready``, whose shortest path is 1.7 ns shorter at
the slow corner). Until the models are mended, the chip must time the
block's ports flat, with ``rxdma.v``, the corner SPEFs and the hand-off
constraints, and use the models only for planning.

Checks
~~~~~~

``make handoff`` fails if a view is missing or a check fails.
``make handoff-fault`` shows that the checks fail on constraints that still
source the sign-off helper and count the budgets from the clock edge, on the
fast model held to the slow corner's block timing, and on an abstract whose
``VDD`` pin is a signal pin. All three were rejected on the views of both
revisions of run 48.

Estimates and abstract models
-----------------------------

These figures rest on a typical-only or abstract model and are estimates:

- The drop and power figures are at the typical corner (1.2 V, 25 C), with
  the SRAMs' current from the kit's typical Liberty and their grid as in the
  LEF abstract, so the drop inside an SRAM is not included.
- The current estimate behind the TopMetal2 pitch.
- The corner SPEFs, which scale a nominal extraction (Parasitics above).
- The block's timing models, whose error against the block is in the table
  above.
- The DRC and LVS results, because the sign-off takes the SRAMs as black
  boxes and leaves their insides to the kit.

Revisions
---------

Revisions A0 and B0 have the same outline, pins, macros, clock tree and power
grid. They differ only in the SGL bank arbiter, whose B0 wait counter lets a
fill that has waited 24 cycles take the banks for one cycle. In run 48 the
ECO added 27 cells beside the arbiter in place of filler, and routed its 45
changed nets with A0's wires held, leaving 16 router markers in the block.

.. list-table:: Hand-off views of A0 and B0, run 48
   :header-rows: 1

   * - Views
     - B0 against A0
   * - ``rxdma.lef``, ``rxdma_pins.csv``, ``rxdma_func.sdc``, ``rxdma_shift.sdc``
     - The same files, byte for byte, so the chip's floorplan and
       constraints serve both revisions
   * - ``rxdma.gds``, ``rxdma.v``, ``rxdma_pg.v``, the SPEFs
     - The 27 new cells and the rerouted nets
   * - ``rxdma_slow.lib``, ``rxdma_fast.lib``
     - Within 1 ps of A0's at every sampled port, with the same worst slack
       (setup -1.645 ns, hold -0.082 ns)
   * - Scan chain 3
     - 1,689 flops, five more than in A0

The B0 change is kept as a patch of the frozen RTL (``eco/b0/rtl.patch``),
which ``make b0-rtl`` applies to a copy in ``build/b0/rtl``. It adds five
flip-flops and 19 cells when the arbiter is synthesized alone. The pipeline
never refuses a fill beat for more than three cycles in a row, so the B0 rule
does not act in any traffic that the ports can make, and the top-level bench
gives the same results on both revisions. ``make b0-arbiter-bench`` tests the
rule on the arbiter alone with its inputs driven, and
``make b0-arbiter-bench-fault`` shows that the A0 arbiter fails that bench.
``tb/rxdma_sgl_bank_check.sv`` holds the bank rules. The sign-off command
does not accept the bind in its bench, so ``make b0-top-bench`` binds them
(below).

B0 is made on the routed A0 database by ``make b0-eco``. The patch takes from
the B0 synthesis the gates that feed the new registers, and ``eco/b0/eco.tcl``
adds them beside the arbiter, hangs the five flip-flops on the arbiter's own
clock leaf and inserts them in scan chain 3 after the arbiter's flip-flop.
It legalizes only the new cells, routes the changed nets with every A0 wire
held, and writes the B0 database, netlist and GDS into ``build/b0``. Its
sign-off configuration ``signoff/rxdma_b0.toml`` holds the clock tree,
placement, ports, pins and outline of A0 frozen.

Checks of revision B0
~~~~~~~~~~~~~~~~~~~~~

Our own checks compare B0's final database with A0's routed database
(``B0_CHECK_B0`` and ``B0_CHECK_A0``, by default the ECO's ``6_final.odb``
and ``B0_START``). They run after ``make b0-eco``, and each one has a
``-fault`` target that passes only when the check rejects a seeded fault.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Passes when
     - Seeded fault
   * - ``b0-check-cells``
     - At most 150 cells are changed, counted as below
     - A copy of A0 with 151 cells changed, at least one of each kind
   * - ``b0-check-clock``
     - The five wait-counter flops are on the arbiter's leaf, within the
       register skew limit, and in the scan chains
     - A copy of B0 with one new flop on another leaf and one left out of
       its chain
   * - ``b0-check-frozen``
     - Macros, clock tree, power grid and pins are as in A0
     - A copy of A0 with an SRAM moved, a clock buffer moved, a flop moved
       to another leaf, a clock wire removed, a supply shape added and two
       pins swapped
   * - ``b0-arbiter-gates``
     - The arbiter bench passes on the B0 arbiter synthesized alone to kit
       cells
     - The A0 arbiter's gates
   * - ``b0-top-bench``
     - The top-level runs pass on the B0 RTL with the SGL bank checks bound
       in
     - A copy of the B0 RTL that grants a fill beside a read of its pair

A cell is counted once, by instance name, if it is in B0 and not in A0
(added), in A0 and not in B0 (removed), or in both with another master
(resized), another orientation (reoriented) or another location (moved).
Filler cells are left out, because the ECO takes out and puts back filler
beside the arbiter and they carry no logic. The kit has no tap cells.

The arbiter's leaf is the clock net of the arbiter's A0 flop. It must keep
its A0 driver (the same buffer, master and place) and its A0 sinks, and gain
only the new flops, so no clock buffer is added. Each new flop's clock
arrival must lie within 0.30 ns of the mean of the ``core_clk`` registers at
the slow and the fast corner, the limit that ``make check-clocks`` holds
every register to. The arrivals are estimated from the placement as in that
check, unless ``B0_CHECK_SPEF`` names a SPEF file. The scan chains are
traced in both databases. Every B0 chain must hold its A0 flops in A0's
order, each new flop must be in exactly one chain whose flops share its
clock, and its scan enable must be a net that already drives A0 scan flops.

The clock tree is found from its sinks, tracing every flop and SRAM clock
pin back through buffers, inverters and clock gates to a port. Its cells
must keep master, place and orientation, and its nets their connections.
The instances that ``[frozen]`` excepts in ``signoff/rxdma_b0.toml`` may be
added as sinks, and only the nets that gained such a sink may be routed
again. Every special net keeps its wires and vias on every layer, which
also covers the Metal5 straps over the SRAMs, and every pin keeps its
direction, net and shapes.

The top-level bench cannot reach the B0 rule. A lookup reads the banks
through the cycle-3 slot three cycles after it starts, and starts are at
least four cycles apart. The translator's read aheads and lead reads go to
consecutive entries, which alternate pairs, its walk probes wait until no read
ahead is in flight, and prefetch probes read no entry. The longest run of
reads of one pair is the last read ahead of a dropped window, the first read
ahead of the next frame and a lookup (core pipeline, Revision B0 bank arbitration), so a fill
beat is refused at most three cycles in a row and the counter never reaches
20. ``b0-top-bench`` checks this bound with the bank checks bound in, and
prints the longest run of refusals (three, in the ``fill_starve`` runs). The rule
itself is tested by the arbiter bench, on the RTL and on gates. The
sign-off's own bench runs on ``signoff/rxdma_b0.toml`` use the A0 bench,
whose results are the same on both revisions.
