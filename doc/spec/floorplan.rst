Floorplan, power grid, clocks and scan
======================================

The block is one flat rectangle, 2,609.87 x 1,869.17 um, with its long side east-west.
Data enters at the west edge and leaves at the east edge. The fourteen SRAMs
sit in two wings of facing pairs, and each pair shares a channel that its pins
face. The middle of the block, the spine, carries the through-bus from the
north edge to the south edge and holds the lookup forwarding, the translator
and the coalescer slots. The flow scripts in ``flow/rxdma`` find every SRAM
and pin by name and derive every position from the core outline, so the
picture below follows the core when the netlist changes.

.. list-table:: Regions, west to east (x from the core's west edge)
   :header-rows: 1

   * - x (um)
     - Region
     - Contents
   * - 0 to 120
     - West strip
     - ``fc_rx``, ``cfg_rsp``, clock, reset and scan pins, intake registers,
       staging into the parking channels
   * - 120 to 925
     - West wing
     - From the north: ``ctx_ram0/1``, a logic region of 836 um (intake,
       context and parking control), ``park_bank0/1`` and ``park_bank2/3``
       stacked at the south edge
   * - 925 to 1,461
     - Spine
     - Through-bus corridor (138 um) in its middle, lookup forwarding,
       translator, coalescer slots
   * - 1,461 to 2,265
     - East wing
     - From the north: ``sgl_bank0/1``, ``tag_ram0/1``, ``sgl_bank2/3``, a logic
       band of 552 um, ``wr_ram0/1`` at the south edge
   * - 2,265 to 2,565
     - East strip
     - PCIe pins, PCIe-side logic, completion path into the SGL channels

The east strip is 300 um wide, not the plan's 164 um. Every connection
between the PCIe pins, the PCIe side and the east wing's channels runs
north-south in it, and with 164 um its vertical layers overflowed over its
whole height in the first full global route (run 10). The spine keeps 536 um,
still more than the plan's 384 um.

Both parking pairs sit at the south edge, where the plan had ``park_bank0/1``
under the context pair. Only Metal5 crosses an SRAM, so every net between
the north and the south of the block must cross the rows of SRAMs through
the strips and the spine. With three pairs in the north of each wing, a
horizontal cut through the parking and SGL pairs left 1,023 um of the
2,592 um width open, and about 5,100 nets of run 20's placement cross it,
1.55 times the vertical tracks there (Metal2 and Metal4 at their global-route
capacity). Moving ``park_bank0/1`` down opens the west wing's north half,
and the worst cut fell to 0.96 in the same count (run 21). The parking
pairs take the staging writes from the intake and give their rows to the
translator, and neither is nearer to the north.

Core size
---------

The core is sized at 52% utilization, standard cells and SRAMs over the core
area, with the cells counted as they stand when the core is sized: after
synthesis, with the ABC buffers removed, every flop replaced by its scan
twin, and one tie cell for each tied pin. The first synthesis of the full RTL
gave these figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Cells after synthesis, ABC buffers included
     - 118,126
     -
   * - Cells at the floorplan, ABC buffers removed (63,048)
     - 55,078
     - 1,143,110
   * - of which scan flops (``sg13g2_sdfrbpq_1``, 63.5 um2)
     - 11,977
     - 760,560
   * - of which clock gates (``sg13g2_slgcp_1``)
     - 89
     - 2,750
   * - Tie cells, one for each tied pin (7,593 reset pins of flops without a
       reset, the SRAM test ports)
     - 10,421
     - 75,631
   * - SRAMs (10 of 256x64, 2 of 64x64, 2 two-clock 256x32)
     - 14
     - 1,225,317
   * - Total
     -
     - 2,444,058

The total over 0.52 gives 4.70 mm2 of core, and at 1.4:1 a core of
2,565 x 1,830 um. The core sits 10 um inside the die on every side, so the die
is 2,586 x 1,852 um. The plan had sized the core for 32,000 cells of 23 um2 at
2,300 x 1,645 um. The RTL has almost 12,000 flops, and the flops alone take
0.76 mm2 once they are scan flops, so the cell area is 1.6 times the estimate
and every dimension grew by about 11%. The stacks then fit with room to spare,
and the extra width goes to the spine, because the strips beside the pins keep
their widths. The flow sizes the core the same way at every synthesis, so the
outline follows the RTL until it is frozen at RTL freeze.

The RTL was frozen at commit 36b8c26. Its synthesis gives 124,655 cells, of
which 66,596 are ABC buffers, so 58,059 cells with 12,402 flops reach the
floorplan, and with 10,499 tie cells the same rule gives a core of
2,589.6 x 1,844.6 um (1.404:1) and a die of 2,609.87 x 1,869.17 um, or
4,878,291 um2 (run 29). This is the outline of the block from now on.
The flow gives this die and core to the floorplan step directly
(``DIE_AREA`` and ``CORE_AREA``), so later RTL changes raise the starting
utilization a little instead of the outline. Run 57, still sized from
utilization, had grown the die to 2,618.76 x 1,875.52 um.

The floorplan step gives a tie cell to every eight tied pins, taken in name
order so that one register's reset pins share it, and no longer one to each
pin. Eight is the kit's fanout limit. This takes about 71,000 um2 of tie
cells off the count (1,427 tie cells in place of 11,311), so the RTL with the
functional fixes starts at 51.71% in the frozen outline (trial 70), where one
tie cell for each pin gave 53.21%.

The stacks set a floor under the core height. The east wing needs four pairs
and its logic band: 2 x 337.6 um for the SGL pairs, 228.7 um for the tag pair,
374 um for the ``wr_ram`` pair and about 360 um of logic, 1,638 um in all. The
floorplan step stops when a logic region would be shorter than 300 um in the
west or 200 um in the east, or the spine narrower than 250 um.

SRAM placement
--------------

Each pair has its upper SRAM in R0 and its lower one mirrored (MX), so both
face the shared channel with their pin edges. Pairs in one wing stand back to
back, 7.2 um apart. Each SRAM's NWell runs to its outline, so two SRAMs that
touch break the kit's NWell spacing (1.8 um between NWells of different nets)
and their Metal2 edge shapes come 0.05 um apart. Run 35 had them touching,
and the kit's DRC decks reported 774 NWell and 3,869 Metal2 spacing errors
along the three shared edges. The sign-off DRC check leaves these out,
because it takes the SRAMs as black boxes, but the merged layout has them. The gap is one global-route tile, so that the SRAM edges
keep their places on the router's grid. A gap of 2 um (run 38) left one
Metal5 tile at the tag channel's east mouth one track over, and the global
route failed. Each SRAM is centered in its wing, which is 784.5 um of SRAM plus a
10 um keep-out on each side.

.. list-table::
   :header-rows: 1

   * - Wing
     - Pair, upper first
     - Orientation
     - Placed against
   * - West
     - ``ctx_ram0``, ``ctx_ram1``
     - R0, MX
     - North edge
   * - West
     - ``park_bank0``, ``park_bank1``
     - R0, MX
     - Back of ``park_bank2``
   * - West
     - ``park_bank2``, ``park_bank3``
     - R0, MX
     - South edge
   * - East
     - ``sgl_bank0``, ``sgl_bank1``
     - R0, MX
     - North edge
   * - East
     - ``tag_ram0``, ``tag_ram1``
     - R0, MX
     - Back of ``sgl_bank1``
   * - East
     - ``sgl_bank2``, ``sgl_bank3``
     - R0, MX
     - Back of ``tag_ram1``
   * - East
     - ``wr_ram0``, ``wr_ram1``
     - R0, MX
     - South edge

The channels are 100 um. Each SRAM has about 200 signal pins on Metal2 along
its 784 um pin edge, so a channel's mouth carries about 150 signals (the plan's
count for the SGL pairs) over 238 Metal3 tracks at 0.42 um. The SRAMs block
Metal1 to Metal4, so only Metal5 crosses them. The keep-out of 10 um (the row
cut around each SRAM) leaves room to reach every pin from the channel's rows
without a cell in the way.

The tag pair sits between the SGL pairs. A tag compare leaves the tag channel
and runs about 290 um north or south into a bank channel, which is the path
that the trial placement reads first.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in this order
     - Layer and pitch
     - Centered on
   * - West
     - ``core_clk``, ``core_rst_n``, ``fc_rx_*``, ``cfg_rsp_*``, scan pins
       (north to south)
     - Metal3, 2.52 um
     - Logic region between ``ctx_ram1`` and ``park_bank0``
   * - East
     - ``pcie_cpl_*``
     - Metal3, 2.52 um
     - ``sgl_bank0/1`` channel
   * - East
     - ``pcie_rd_*``
     - Metal3, 2.52 um
     - Tag channel
   * - East
     - ``pcie_clk``, ``pcie_rst_n``
     - Metal3, 2.52 um
     - Gap between ``sgl_bank3`` and ``wr_ram0``
   * - East
     - ``pcie_wr_*``
     - Metal3, 2.52 um
     - ``wr_ram0/1`` channel
   * - North
     - ``txbus_in[0]`` to ``txbus_in[143]``, west to east
     - Metal2, 0.96 um
     - Middle of the spine
   * - South
     - ``txbus_out[0]`` to ``txbus_out[143]``, each straight below its input
     - Metal2, 0.96 um
     - Middle of the spine

The through-bus takes two Metal2 tracks a bit, so its 144 bits span 138 um,
the plan's corridor of about 140 um. Its first register stage belongs at the
north edge and its second at the south edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, pitch
     - Purpose
   * - Metal1
     - Rails on every row
     - 0.44 um, followpins
     - Standard cells
   * - Metal5
     - VDD and VSS straps across every SRAM, east-west
     - 1.8 um at 10.8 um, VSS 3.6 um beside VDD
     - SRAM supply pins on Metal4
   * - TopMetal1
     - VDD and VSS stripes over the whole core, north-south
     - 2.2 um at 75.6 um
     - Block supply pins, joined to the rails by via stacks and to the straps

On each SRAM ``VDD!`` and ``VSS!`` lie within 39 um of the pin edge, but
``VDDARRAY!`` runs on Metal4 from 45 um (53 um on the two-clock RAM) to the far
edge. The straps therefore cover the SRAM's whole height. The narrowest supply
band is the array half of a 64x64 SRAM, 18.9 um, and at a pitch of 10.8 um every
band holds at least one whole strap of its net in either orientation. A strap
with its spacing takes about five Metal5 tracks at 0.42 um, so the straps use
10 of every 25.7 tracks over the SRAMs and leave about 170 free tracks across a
256x64 SRAM for signals. The block has no ring: the chip reaches the TopMetal1
stripes from TopMetal2. Signals are routed on Metal2 to Metal5.

Clocks
------

Each clock enters at its own edge: ``core_clk`` on the west edge beside the
intake, ``pcie_clk`` on the east edge beside the PCIe logic. The SRAM clock
pins take an early branch of the tree. Its offset follows from the SRAM
windows in the kit's Liberty tables, read here at 0.107 ns of clock and data
slew.

.. list-table:: SRAM input windows (ns)
   :header-rows: 1

   * - Pin class
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Data, bit mask
     - -0.88 to -0.77
     - 0.87 to 0.99
     - -0.26 to -0.22
     - 0.32 to 0.37
   * - Address
     - -0.73 to -0.60
     - 0.70 to 0.85
     - -0.23 to -0.18
     - 0.28 to 0.34
   * - MEN, WEN
     - 0.31 to 0.45
     - 0.37 to 0.38
     - 0.14 to 0.21
     - 0.16 to 0.18

A scan flop's clock-to-output time is 0.435 ns at the slow corner and
0.198 ns at the fast corner (23 fF), less 5% as the early derate. With the
SRAM clock E earlier than the registers' clock, a data pin driven straight
from a register has a hold slack of 0.95 x t(CQ) + E - hold - 0.05 ns:

- Slow corner: 0.41 + E - 0.99 - 0.05, so E must be at least 0.63 ns.
- Fast corner: 0.19 + E - 0.37 - 0.05, so E must be at least 0.23 ns.

We set E to 0.8 ns at the slow corner. The branch is made of buffers, so it
shrinks with the cells to about 0.36 ns at the fast corner (the flop's ratio
of 0.45). Register-driven data pins then hold by 0.17 ns at the slow corner
and 0.13 ns at the fast one with no delay cell, and address pins by 0.31 ns.
The offset costs MEN and WEN 0.8 ns of setup, which still leaves them over
5 ns from a register, and it lends 0.8 ns to every path from an SRAM read into
a register. A read launches at -0.8 ns, its data is out 5.41 ns later at the
slow corner with the late derate, and the capturing scan flop needs about
0.36 ns of setup and 0.2 ns of uncertainty, so 2.35 ns are left for logic and
wire. The tag-to-bank path starts and ends on the early branch. With equal
leads it gets nothing lent: from the 7.52 ns period, the tag read's 5.41 ns,
the bank address pin's setup of -0.6 ns and the uncertainty leave 2.5 ns for
the compare, the way select and about 1 mm of wire. Routed, that was not
enough (run 61: -1.40 ns after the global route, with the tag clocks 0.37 ns
after the bank clocks), so the two tag RAMs take a longer branch of 1.0 ns at
the slow corner (about 0.45 ns at the fast one). It lends 0.2 ns to the tag
compare and to every other tag read, and costs the tag RAMs' own inputs the
same 0.2 ns of setup, which their address and data paths from registers have
to spare. It also adds 0.2 ns of hold margin on those inputs, where run 61
missed by 0.26 ns at the fast corner.

Until the tree is built, the flow models the branch as a latency of -0.8 ns on
the SRAM clock pins (-1.0 ns on the tag RAMs), so that placement repairs the
right paths. That value
holds at the slow corner. At the fast corner it is 0.44 ns optimistic for hold
on SRAM inputs, so those pins are judged at the fast corner only once the tree
exists.

The tree is built by the flow's tree builder to the kit's fanout limit of 8,
with the SRAM clock pins and the SGL bank arbiter's flop taken off their nets
first. The builder can hang a leaf buffer on a far parent while nearer ones
have room. On run 29's placement the through-bus output stage at the south
end of the spine hung 705 to 747 um from parents in the west parking
channel, and its registers came 0.34 ns after the mean. A leaf buffer more than 400 um from its parent
is therefore moved to the nearest net that drives leaf buffers and has a free
load, and stays there if its arrival comes nearer the mean.

Afterwards the arbiter's flop gets a leaf of its own with at most three
sinks, so that the B0 change can add its five flops there, and each SRAM
clock pin is hung on the tree net whose arrival is nearest to the registers'
mean less its lead. A net never clocks both a tag RAM and another SRAM, so
that one group's moves leave the other's arrival alone. A pin that no net brings within 50 ps of that arrival gets
a buffer of its own in the channel beside it, and the buffer's input is hung
the same way on a net that clocks no other SRAM. The ``wr_ram`` pair's
``B_CLK`` pins need one, because the ``pcie_clk`` nets that are early enough
lie 0.85 to 1.15 mm away in the east strip, and hung there directly the pins
break their slew limit. On run 07's placement, before these two repairs, the
tree gave the figures below
(``make check-clocks``, which holds registers within 0.30 ns of their mean and
the SRAM lead within 0.70 to 0.90 ns at the slow corner and 0.25 to 0.50 ns at
the fast one, 0.90 to 1.10 ns and 0.30 to 0.60 ns for the tag RAMs).

.. list-table:: Clock tree on run 07's placement
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``core_clk`` insertion delay, skew
     - 2.77 ns, 0.36 ns (registers within 0.21 ns of the mean)
     - 1.46 ns, 0.30 ns
   * - ``pcie_clk`` insertion delay, skew
     - 2.11 ns, 0.42 ns (within 0.23 ns)
     - 1.07 ns, 0.33 ns
   * - SRAM lead over the registers' mean
     - 0.77 to 0.82 ns
     - 0.30 to 0.40 ns

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1``), swapped in before the power
grid is built. Eight chains are stitched by location after global placement.
A chain never mixes the two clocks. Of the ways to share the eight chains
between the clocks, the flow takes the one whose longest chain is shortest,
which splits them in proportion to each clock's flops.

.. list-table:: Chains of the first full netlist
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Length
   * - 0 to 5
     - ``core_clk``
     - 9,882
     - 1,647
   * - 6, 7
     - ``pcie_clk``
     - 2,095
     - 1,048

Within a clock, the flops are ordered in bands 50 um high, taken west to east
and east to west in turn, and cut into chains of equal length. A chain that
would end on a synchronizer's first stage starts with it instead. Each
``scan_in`` and ``scan_out`` pin has a buffer beside it, and ``scan_en`` drives
every flop's scan enable and the test enable of every clock gate.

Routing
-------

Signals are routed on Metal2 to Metal5. Every signal pin of an SRAM is on
Metal2 at its channel edge, and only Metal5 crosses an SRAM, so the east
wing's three upper channels open only at their ends. A net between two of
them (the fill data into both SGL pairs, the way bit, the bank addresses)
leaves its channel by an end, runs north or south in the spine or the east
strip, and enters the other channel. The global router therefore keeps
only a tenth of Metal3 to Metal5 and a fifth of Metal2 in reserve for the
detailed router. With half of Metal3 and 30% of Metal2 kept, the route of
run 26 laid about 115 such nets over the tag and SGL SRAMs and never
converged, and with the present reserve it routed without overflow (runs
26 and 29).

Hold after the route
--------------------

The tree and global-route repairs time estimated wires, and run 84's
routed block missed hold by 0.159 ns at the fast corner on 62 scan inputs
beside the SGL line buffers. So the route stage ends by extracting the
block and timing both modes at the slow, typical and fast corners as the
sign-off does (capacitance scaled by 1.12, 1 and 0.88, the SDC's 5%
derates), and every pin under 0.02 ns of hold slack gets a delay cell in
front of it, placed in free sites with every other cell left where it is,
and only where the pin keeps 0.1 ns of setup slack. The changed nets are
routed again, and the block is timed once more. In run 105 one round added
34 cells and took the fast-corner hold from -0.195 ns on 8 pins to
-0.001 ns on one tag RAM data pin, which the sign-off also finds. The router refuses guides that the global
route marked congested (DRT-0352), so the stage clears that mark on every
guide before its routes; what the router cannot then resolve shows in its
violation count.

Checks
------

``scripts/check_floorplan.tcl`` holds the floorplan and the placed database
to the targets above: utilization within a point of 52%, aspect ratio 1.35 to
1.45, the keep-outs, SRAM stacks, orientation and pin edges, pin sides and the
through-bus order, Metal1 to Metal5 for signals, Metal5 straps over every
SRAM supply pin, and eight chains of one clock each. A utilization outside
that point which ``signoff/pending`` lists under ``floorplan_utilization``
is reported as open as long as it is not above the listed figure, because
the outline is frozen and the RTL has grown since (54.41% on 1f1ddf0, run
101); a higher figure fails.
