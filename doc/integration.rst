Integration notes
=================

These notes are for the chip team that places ``rxdma`` between the FC-2
layer and the PCIe core. The ports, formats and registers are in the
interface document, and the reasons for the figures below are in the
specification.

Placement and neighbours
------------------------

The block is a rectangle with its long side east-west, about 1.4:1. The
outline of the current netlist is given in the floorplan section of the
specification and is fixed at RTL freeze. The FC-2 receive buffer manager
abuts the west edge, the PCIe core lies about 1 mm to the east, and the
transmit DMA's 144-bit bus enters at the north edge and leaves at the south
edge in the same bit order, bit 0 furthest west.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``core_clk``, ``core_rst_n``, ``fc_rx_*``, ``cfg_rsp_*``, ``scan_*``
   * - East
     - ``pcie_clk``, ``pcie_rst_n``, ``pcie_wr_*``, ``pcie_rd_*``, ``pcie_cpl_*``
   * - North
     - ``txbus_in[0]`` to ``txbus_in[143]``, west to east
   * - South
     - ``txbus_out[0]`` to ``txbus_out[143]``, each below its input

Timing budgets
--------------

The block is timed with the port delays below, counted from the mean clock
arrival at the block's own registers. The neighbour must meet the rest of the
period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, input and output
     - Driver and load assumed
   * - ``fc_rx_*``, ``cfg_rsp_*``
     - ``core_clk``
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

``core_clk`` (7.518 ns) and ``pcie_clk`` (8.0 ns) are asynchronous to each
other and must not be timed together. Inside the block, every path between
them passes a Gray-pointer FIFO or a two-stage synchronizer and is bounded by
``set_max_delay 7.5``. Both resets are asynchronous inputs; each is released
through a synchronizer in its own domain.

Test
----

The block has eight scan chains, none of which mixes the two clocks. In the
``shift`` mode both clocks run at 20 ns, ``scan_en`` and ``scan_mode`` are
high, and the resets come straight from their pins. ``scan_en`` also opens
every clock gate. The SRAMs' BIST ports are tied off.

``make check-scan`` shows that every chain shifts. It writes the netlist of a
placed database (``SCAN_DB``, by default the flow's ``3_place.odb``; give
``6_final.odb`` for the routed block), finds the eight chains by tracing each
``scan_out`` back to its ``scan_in`` in the database, and simulates shift mode
in Icarus with the kit's cell and SRAM models. Both clocks run at 20 ns,
``scan_en`` and ``scan_mode`` are high, and both resets are held released.
Each chain gets its own pseudo-random stream, and ``scan_out`` must repeat it
after exactly the chain's length in shifts, over the length plus 64 bits. A
wrong or unknown bit, or a different length, gives a FAIL line that names the
chain and its clock. The kit's flop models switch in zero time, so a run-time
copy of them gives Q a delay of 100 ps, and no flop behind a clock buffer sees
its neighbour's new value on the same edge. Shift timing is judged by static
timing in the ``shift`` mode, not by this simulation. The check takes about
seven minutes for 11,700 flops. ``make check-scan-fault`` leaves one flop out
of chain 5 in a copy of the netlist and passes only when the check fails on
that chain alone.

Power
-----

The block's supply pins are the ``VDD`` and ``VSS`` stripes on TopMetal1,
which run north-south over the whole die at the pitch given in the power grid
section of the specification. Metal5 carries straps over the SRAMs, and no
signal is routed above Metal5. The block has no ring and nothing on
TopMetal2, so the chip feeds it from TopMetal2 stripes laid across it as
below, with a TopVia2 array wherever a stripe crosses a TopMetal1 stripe of
its own net.

.. list-table:: TopMetal2 supply stripes over the block
   :header-rows: 1

   * - Item
     - Value
   * - Direction
     - East-west, over the block's whole width
   * - Width
     - 10 um
   * - Pitch
     - 150 um from one ``VDD`` stripe to the next, and the same for ``VSS``
   * - Order
     - ``VDD`` and ``VSS`` alternate, 75 um between centres
   * - Offset
     - ``VDD`` centres at 37.5 + 150k um and ``VSS`` centres at
       112.5 + 150k um above the block's origin, the lower-left corner of its
       die

In other words, the chip places the block with its origin 37.5 um below the
centre of one of its ``VDD`` stripes. The quarter-pitch offset puts whole
stripes of both nets next to the south edge. Stripes that would hang over
the north edge are left out of the feed points.

IR drop
~~~~~~~

The specification's limit of 3% of the supply on each rail is the block's
share of the chip's static drop. It is measured from the crossings of the
stripes above, so the drop in the chip's own TopMetal2 grid and above it adds
to the block's and must fit in the chip's budget. Sign-off takes the
crossings as the supply sources of each net. ``make ir-sources`` reads the
placed database (``RXDMA_FEED_DB``, by default the flow's ``3_place.odb``),
finds the TopMetal1 stripes of ``VDD`` and ``VSS``, and writes one feed point
at the centre of each crossing into the sign-off configuration. It must be run
again whenever the outline changes. On run 20's die (2,612 x 1,870 um),
13 ``VDD`` and 12 ``VSS`` stripes cross the block and give 442 and 420 feed
points.

We chose the pitch from an estimate of the block's current, made from its
size before any power figure existed. At 133 MHz and the typical corner
(1.2 V), the kit's Liberty gives these parts:

.. list-table:: Current estimate
   :header-rows: 1

   * - Part
     - Basis
     - Power (mW)
   * - 12,300 scan flops and their clock tree
     - About 22 fJ a cycle at each flop's clock pin, 30 fJ with the tree
     - 50
   * - About 45,000 logic cells
     - About 25 fJ a transition, 15 to 35% of the nets switching each cycle
     - 20 to 50
   * - 14 SRAMs
     - 50 to 73 pJ an access, every SRAM accessed in every cycle
     - 120

The sum is at most 220 mW. We plan for 0.25 A on each rail (300 mW at 1.2 V),
which leaves room for the repair buffers. This is an estimate, and the power check's figure on
the routed block replaces it.

Within the block the current spreads over 34 ``VDD`` stripes about 1,850 um
long, so each stripe draws i = 4 uA for every um of its length. A TopMetal1
stripe of 2.2 um has r = 9.5 mohm per um, and between two feed points a
distance P apart its middle sags by r i P\ :sup:`2` / 8. That is 0.1 mV at
150 um, and still only 1.7 mV (0.14%) at 600 um, so the feed pitch barely
moves the block's own drop.

The pitch is set by the chip's stripes instead. Each ``VDD`` stripe carries
the current of a 150 um band of the block, about 20 mA. If the chip holds a
stripe at its nominal voltage at the block's west and east edges, 2.6 mm
apart, a 10 um stripe of TopMetal2 (14.5 mohm a square, 3.8 ohm across the
block) sags by 9.6 mV in the middle, 0.8% of the supply. Twice the pitch
would double that. At 150 um the two supplies take 13% of TopMetal2 over the
block, and each crossing carries about 0.6 mA, well inside the current
limits of TopMetal1 and of a single TopVia2 cut.

If the chip has to place the block at another offset, the offsets in
``flow/rxdma/feed_points.tcl`` change with it and the feed points are written
again. The block's own drop changes little, because the feed pitch hardly
matters to it.

Hand-off views
--------------

``make handoff`` writes the views of the finished block into
``build/handoff/a0`` (``RXDMA_HANDOFF`` moves it):

========================  =====================================================
File                      Contents
========================  =====================================================
``rxdma.gds``             Layout, with the SRAMs merged
``rxdma.lef``             Abstract: outline, pins, and obstructions on the
                          layers that the block uses
``rxdma_slow.lib``        Timing model at the slow corner (1.08 V, 125 C)
``rxdma_fast.lib``        Timing model at the fast corner (1.32 V, -40 C)
``rxdma.v``               Netlist of the routed block
``rxdma.spef``            Parasitics extracted from the routed block
``rxdma_func.sdc``        Constraints of the functional mode
``rxdma_shift.sdc``       Constraints of the scan shift mode
``rxdma_pins.csv``        Every pin with its edge, layer and centre, in order
                          along each edge
========================  =====================================================

Each timing model is written in a session with its corner alone, from the
functional constraints and the extracted parasitics. The input arcs do not
include the driving cell that the block's own constraints assume, because the
chip's driver takes its place. The constraint files are the block's own, with
the registers that the port budgets count from named in a small procedure at
the top, so that they read in any Tcl-based timer without the sign-off
tools' helper. Those registers are the ones whose clock arrival lies nearest
each clock's mean in this layout.

Revisions
---------

Revisions A0 and B0 have the same outline, pins, macros, clock tree and power
grid. They differ only in the SGL bank arbiter, so one set of pin files and
constraints serves both.

The B0 change is kept as a patch of the frozen RTL (``eco/b0/rtl.patch``),
which ``make b0-rtl`` applies to a copy in ``build/b0/rtl``. It adds the
wait counter of the SGL bank arbiter, five flip-flops and 19 cells when the
arbiter is synthesized alone. The pipeline never refuses a fill beat for
more than two cycles in a row, so the B0 rule does not act in any traffic
that the ports can make, and the top-level bench gives the same results on
both revisions. ``make b0-arbiter-bench`` tests the rule on the arbiter alone
with its inputs driven, and ``make b0-arbiter-bench-fault`` shows that the A0
arbiter fails that bench. ``tb/rxdma_sgl_bank_check.sv`` holds the bank
rules (a beat refused at most two cycles in a row, no lost entry read, no
write beside a read of the same pair) for binding into the top-level bench.
The sign-off command does not accept the bind in the main bench, so it is
not yet part of any configuration.

B0 is made on the routed A0 database by ``make b0-eco``. ``make b0-synth``
synthesizes the patched RTL with A0's settings, and ``eco/b0/patch.py``
takes from that netlist the gates that feed the new registers, stopping at
nets whose function A0 already has, and the A0 loads that must take the new
stall. ``eco/b0/eco.tcl`` adds them to the database next to the arbiter,
hangs the five flip-flops on the arbiter's own clock leaf (one sink in A0,
six in B0) and inserts them in scan chain 3 after the arbiter's flip-flop,
legalizes only the new cells, routes the changed nets, and writes the B0
database, netlist and GDS into ``build/b0``. Its sign-off configuration
``signoff/rxdma_b0.toml`` holds the clock tree, placement, ports, pins and
outline of A0 frozen, with the new flip-flops as the only exception on the
clock tree. On run 35's layout the ECO added 27 cells and moved none, and
the equivalence with the B0 netlist (every register, output and SRAM
input) and the frozen checks passed. The new cells go on the nearest free
sites that no A0 wire on Metal1 or over their pins on Metal2 crosses, and
A0's nets keep their wires. The route still left 13 faults within 40 um of
the arbiter (none in A0 there), 342 nets were rerouted, and the router's
count for the whole block rose from 812 to 1,163, so that layout is not
clean yet.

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
least four cycles apart, because a live start needs the start window of the
cycle before, which is shut while a start or a lookup in cycle 1 or 2 is in
flight, and a replay needs cycles 1 to 3 empty. The translator has one probe
at a time, and its next probe follows the result of the last one in cycle 6,
so its slots are at least five cycles apart. No probe is injected for a slot
that a lookup takes, and prefetch probes read no entry. Any three cycles in
a row therefore hold at most two entry reads, so a fill beat is refused at
most two cycles in a row and the counter never reaches 20.
``b0-top-bench`` checks this bound with the bank checks bound in, and prints
the longest run of refusals (two, in the ``fill_starve`` runs). The rule
itself is tested by the arbiter bench, on the RTL and on gates. The
sign-off's own bench runs on ``signoff/rxdma_b0.toml`` use the A0 bench,
whose results are the same on both revisions.
