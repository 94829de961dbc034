Runs 10 to 12: placement after the walk-step fixes, fan-out series and port paths
===================================================================================

Run 10 took commit 909cce0 (the second-review fixes, with the PCIe side's
retired tags and crossing handshake) through synthesis and placement, and
then through the clock tree into global route. Run 11 placed commit 63b1606,
which takes the translator's pop out of the parking reader's bank read, decides
the pop from the operands of the walk step, registers the room behind
``pcie_cpl_ready`` and gives each core unit its own reset copy. Run 12 placed
the same commit with cell padding of two sites in global placement and one in
detailed placement.

Placement
---------

.. list-table:: End of placement, slow corner, ideal clocks, SRAM branch as -0.8 ns latency
   :header-rows: 1

   * - Figure
     - Run 10 (909cce0)
     - Run 11 (63b1606)
     - Run 12 (63b1606, padding 2/1)
   * - Setup, core_clk
     - -1.746 ns
     - -2.130 ns
     - -3.225 ns
   * - Setup, pcie_clk
     - -1.665 ns (``pcie_wr_ready`` input)
     - -1.069 ns (descriptor FIFO into the header)
     -
   * - TNS, slow corner
     - -3,561 ns
     - -952 ns
     - -3,043 ns
   * - Recovery, core reset
     - -0.015 ns
     - +0.697 ns
     -
   * - Tag compare to SGL bank address
     - -0.262 ns
     - -0.278 ns
     -
   * - Hold, slow and fast
     - +0.185, +0.093 ns
     - +0.135, +0.094 ns
     - +0.191, +0.156 ns

The walk step no longer appears among the worst paths of run 11, and the
reset copies cleared recovery. What is left falls into three kinds.

Logic depth that synthesis left long. The translator's next line pointer,
``line + 1`` on 58 bits, became a ripple of about 40 NAND and NOR gates
(run 11, -2.13 ns, ``probe_line[3]`` to ``probe_line[57]``). The parking
unit's line request ran from the record search through the SGL cache's
58-bit compares against the fetch table into the entry registers (run 10,
-1.74 ns), and the fill engine's victim choice started at the fill entry
number, through the table's line mux and the pin-set compares (run 10,
-1.72 ns).

Port paths. ``fc_rx_sof`` reached the tag port's enables through the live
lookup start into the arbiter's tag grant (run 11, -1.75 ns), and
``pcie_wr_ready`` reached the 64 data enables of the write request register
through the header and beat selects (run 10, -1.67 ns; run 11, -0.84 ns).

Max-fanout series. The kit's fanout limit of 8 makes repair_design build
buffer trees for every net with more loads, and it builds them as series of
``sg13g2_buf_1`` cells. In run 10 the worst ``wb_data`` path ran through
seven such buffers in a row, each 0.35 to 0.44 ns, and the ``pcie_wr_ready``
path through eight. Setup repair reaches few of them. Run 11's placement has
9,608 max-fanout buffers, 8,860 of them ``buf_1``.

Trial on run 11's database: sizing every max-fanout ``buf_1`` and ``buf_2``
(9,181 cells) to ``buf_4``, before any repair:

::

    TRIAL start wns_slow -2.130 tns_slow -951.757 area 2.5869023829727666e-6
    TRIAL upsized wns_slow -1.956 tns_slow -538.980 area 2.652952161952271e-6
    TRIAL legalized wns_slow -1.963 tns_slow -542.552 area 2.652952161952271e-6

Rebuilding the trees with ``repair_design -buffer_gain`` instead had not
finished after 30 minutes and was stopped.

Long wires from single-drive cells. A ``nand4_1`` drove the context RAM's
address register over about 900 um with 1.55 ns of delay (run 11). The kit
allows 2.5 ns of transition, so repair_design left it.

Padding
-------

Run 12's padding spread the cells over more of the core but cost 1.1 ns of
setup and did not relieve the vertical layers. A single-iteration global
route of both placements, with the flow's layer adjustments:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12 (padding)
   * - Wire length
     - 12,208,579 um
     - 14,396,407 um
   * - Metal2 usage, overflow
     - 71.7%, 91,166
     - 87.3%, 93,389
   * - Metal4 usage, overflow
     - 70.4%, 111,101
     - 83.8%, 102,975
   * - Metal3, Metal5 usage
     - 46.7%, 16.1%
     - 58.6%, 17.5%
   * - Total overflow
     - 204,710
     - 198,710

Padding is not used.

Global route of run 10
----------------------

Run 10 went on through the clock tree (setup -1.632 ns, TNS -2,209 ns, hold
+0.127 and +0.068 ns after 1,388 hold buffers) into the full global route
with 30 congestion iterations. Pin access took 824 s. The router ran three
rounds of extra iterations and disabled the clock nets' non-default rules,
and the overflow in its congestion reports did not fall:

::

    iteration 10: Horizontal 7,114  Vertical 76,532
    iteration 15: Horizontal 7,145  Vertical 79,772
    iteration 20: Horizontal 6,560  Vertical 81,633
    iteration 25: Horizontal 7,167  Vertical 80,910

The run was stopped after about an hour of iterations. Summed over tiles of
130 um (north at the top, west at the left; from the report of iteration 15)
the overflow sits in the north half, in the east wing's channel mouths and
along the whole height of the east strip (the right-hand column), where the
PCIe side meets the wing:

::

    0   20   93  305  459  513  193    6    0    0    0    0    0  293  491  575  533  381   57    0
    0   38  169  601  868 1124  862  311  122  184  661  231 1249  588  924  992  875  893 1583  123
    0    7   71  182  314  358  557  483  305  628 2207  710  617  608  474 1337  602  843 1715   47
    0  150 1215 3346 1613 1670 2075  550  357  548  868  325 1311 1619 1930 3748 1947 3396 5195  128
    0    0    0    0    9   29  161  374  514  499  257  160  376  427  428  506  422  832 2519   17
    0    0    0    0   35  134  273  478  516  652  346  375 1161 1665 1285 1421 1387 2353 2243    4
    0    0    0    0    3   14   66   99  142  189   76   12    2    0    0    0    0    0    0    0
    ...  (three rows of under 25 each)
    0   20  174  157  217  154   47    0    0    0    0    0    0  195  563  699  712  455   22    0
    0   12   54   63  100   53   31    0    0    0    0    0    0   21   43   95   83   44    2    0

The east strip of 164 um is therefore widened to 300 um (commit 172c799),
which narrows the spine from 682 to 558 um.

Fixes
-----

RTL (commits b00a325 to d4175ab): the parking unit's line request leaves
from a request register (an assertion checks that the held line equals the
record's); the fill's line is a register loaded with the fill entry (an
assertion checks it against the table); the next line pointer comes from a
prefix tree of ANDs, six levels deep (an assertion checks it against the
sum); the tag grant waits only for replay starts, because a live start never
comes while lookups stall (an assertion checks that); the PCIe writer takes
its descriptor into a register before decoding it, and its data register is
enabled by the output's free state alone. The bench passed all 16 items on
d4175ab (2,092 s; burst 1.064 GB/s, sustained 0.945 GB/s, 4.000 cycles per
frame), with every new assertion in force.

Flow: the max-fanout buffers are sized to ``buf_4`` before placement repair
(commit d330ed8). A transition limit of 0.8 ns in the flow's SDC, meant to
make repair_design buffer the long wires, was tried in runs 14 to 16 and
taken out again: repair_design then ran for over an hour at about 1,000 nets
every five minutes (108 s without the limit in run 11), and the runs were
stopped in it. The long wires are left to setup repair.

Not checked
-----------

The placement figures are the placer's estimates with ideal clocks. Run 12
was not taken past placement.
