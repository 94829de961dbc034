Run 71 and trials 78 to 82: a congested global route, ABC's delay script and the first sign-off of the fixed RTL
================================================================================================================

Run 71 was ``make signoff`` on a clean checkout of eab583d. Its checkout was
moved to b77fa19 during the global route, before the stage read
``grt_repair.tcl``, so its global route ran the post-route script of
b77fa19 and everything before it ran eab583d. It used eight threads and
reached the end of the detailed route when the session ended. Trials 78, 80
and 82 ran from its databases or the same RTL with three to six threads,
and trial 81 took its detailed route through the rest of ``make signoff``.

A global route that starts congested
------------------------------------

Run 71's first global route was already 703 over, most of it on Metal4
beside the SRAMs of the east wing. The post-route script made it worse, and
the detailed route stopped at its iteration limit with 911 violations,
nearly all in the tag channel and in the east wing between y 1,300 and
1,500 um::

    Total          3691224       1020569   27.65%   4 /  2 /  703   (first route)
    Total          3691224       1057836   28.66%  10 /  5 / 1396   (last route of grt_repair.tcl)
    [INFO DRT-0199]   Number of violations = 911.                     (iteration 6)

    FAIL  channel_overflow tag_ram0/tag_ram1 channel Metal5: overflow 77
    channel_overflow: 11 channel regions and layers overflow

Trial 80 mapped the same RTL with ABC's delay script, keeping
``sg13g2_nand4_1`` and ``sg13g2_nor4_1`` out of the mapping. Trial 74 had
shown that the delay script alone sends the tag compare through those two
cells, whose stacked inputs drive the bank address late. The netlist of
trial 80 asked 14% less of the global route on the same floorplan, and its
first route had no overflow::

    Total          3691224        879385   23.82%   0 /  0 /    0   (trial 80, first route)

=======================================  ==========  ===========  =========  =========  ========
Same RTL and floorplan, slow corner      Placement   Tree         First GR   Last GR    Overflow
=======================================  ==========  ===========  =========  =========  ========
Area script (run 71)                     -0.191 ns   -0.686 ns    703 over   -1.313 ns  1,396
                                         TNS -5.1    TNS -120.7              TNS -209.0
Delay script, no nand4/nor4 (trial 80)   -0.179 ns   -0.637 ns    0 over     -1.196 ns  30
                                         TNS -2.1    TNS -4.3                TNS -9.1
=======================================  ==========  ===========  =========  =========  ========

The flow now maps with the delay script and the two cells as dont-use
(7e96ae8). Starting utilization was 51.65% against 51.71%.

Trial 80's global route then went through the detailed route with the old
limit of iteration 6, and the router converged where run 71's had not::

    run 71    42131  40314  3880  1457  1063  911  (iterations 1 to 6)
    trial 80  23448  22115   983    43    24   16

Its three antenna rounds then ended at 21 violations, with no net left
over the antenna rule (run 71's rounds had risen to 2,131).

Post-route scripts compared
---------------------------

The script of b77fa19 (series of rebuffer cells out, full route, sizing-only
repair, full route) and the one of eab583d (the stage's own repairs on the
incremental route) were each run on two trees:

===============================  ==============================  ==============================
Tree                             eab583d's script                b77fa19's script
===============================  ==============================  ==============================
Run 71 (area script)             -1.141 ns, TNS -226.1, hold     -1.313 ns, TNS -209.0
                                 -0.387 (trial 78)               (run 71)
Trial 80 (delay script)          -1.303 ns, TNS -23.7, 26 over   -1.196 ns, TNS -9.1, 24 over
                                 in the tag channel (trial 82)   in the tag channel (trial 80)
===============================  ==============================  ==============================

On the netlist that the flow now makes, b77fa19's script is better on both
worst slack and TNS, so it stays. In both trials the first route had no
overflow and the repairs left the tag channel over by about 25 tracks. On
trial 80 the full routes of the script moved the worst slack from -0.910
after the sizing repair to -1.199 after the last route, because every route
from scratch moves the detours.

The worst paths of trial 80 after the global route are the tag compare
(``tag_ram1`` to ``sgl_bank0`` A_ADDR[7], -1.196 ns), ``reset_drops`` from
``fc_rx_keep`` through the flush count (-0.900 ns), and ``c5_hit`` and
``duplicate_way`` from the tag RAMs (-0.78 ns). On the tag path the clock
moved between the tree and the global route: the tree's estimate had
``tag_ram1`` 0.17 ns ahead of ``sgl_bank0``, and the global route's
parasitics put it 0.21 ns behind, so the path lost about 0.4 ns that the
branch script had set up.

Iteration limit of the detailed route
-------------------------------------

Run 71 and trial 78 stopped after iteration 6 with 911 and 780 violations,
each pass still removing 15 to 30% of them, and the antenna rounds, which
route with the same limit, left 2,131 and 2,072. The limit is now 16
(4a0d4f8).

Trial 81: run 71's route through the sign-off
---------------------------------------------

Trial 81 took run 71's detailed route (``5_2_route_drt.odb``, before the
antenna rounds, which were skipped) through the finishing stage, the
project's own checks, the hand-off views and the whole A0 sign-off. It is
the first sign-off of the RTL with the functional fixes up to 138cb49::

    SIGNOFF FAIL rxdma (not signed off): 20 passed; failed: antenna, constrained;
      open: routing, drc, lvs, slack, clocks, electrical

=====================  =======================================================
Check                  Trial 81
=====================  =======================================================
Setup, func, slow      -1.584 ns on 422 of 26,805 endpoints, TNS -113.1 ns
                       (``fetch_line[55]`` to ``park_line_equal_q[5]``)
Setup, shift, slow     -0.783 ns on a request crossing word into the reader
Hold, fast             -0.022 ns on 12 endpoints (SGL line buffer scan pins)
Antennas               75 nets (the antenna rounds were skipped)
Routing                920 router violations, 230 shorts
DRC (kit deck)         137 markers, M2.b 64, M4.b 34, M4.e 17
LVS                    54 shorts
Clock slew, typical    507.1 ps on 5 pins (``g_pair[0]`` line buffer)
Port register skew     0.359 ns (limit 0.5), passes
IR drop                0.176% (limit 1.5%), passes
Bench, gates, mutants  pass (16 of 16; gates 24 of 24; 90% and 75%)
Coverage               97.7% of lines, 97.1% of branches
=====================  =======================================================

The constrained check failed only because its pending row had nothing left
under it: the scan port search of 648dc18 gives every ``scan_out`` port its
output delay. The row is removed.

B0 on the routed A0
-------------------

``make b0-eco`` then ran on trial 81's final database. It is the first
time the proved patch has met a routed A0::

    ECO B0: 73 cells added, 1 A0 nets removed with no load left, 1313 filler
      cells removed beside the arbiter, 126 nets routed with A0's wires held
    PASS  eco_cells 73 cells changed (73 added, 0 moved, ...), limit 150
    SIGNOFF FAIL rxdma_b0 (not signed off): 22 passed; failed: drc;
      open: routing, antenna, lvs, slack, clocks, electrical

Frozen, equivalence, structure, scan and the clock leaf pass. Setup reads
-2.441 ns against A0's -1.584 ns. The patch rebuilds the next state of
``fc_rx_ready``, which the B0 stall reaches, as a cone of unsized cells
beside the arbiter, and the path from ``fc_rx_sof`` runs through eleven of
them, the last an ``and3_2`` on 199 fF of wire back to the intake. The ECO
script must size that cone and place it near the intake.

What sits in the tag channel
----------------------------

A count of trial 80's tree inside the tag channel (x 1,505 to 2,290 um, y
1,347 to 1,447 um) finds 1,868 cells on 54,837 um2, 70% of the channel,
and 230 antenna diodes more after the global route. Of its 432 flops, 232
are the entries of the line-request crossing (``u_crossings.u_requests``),
which the placer strings along the channel between the SGL cache and the
reader in the east strip. They also make trial 81's shift-mode miss (a
request word into the reader's ``read_line``, -0.783 ns). Trial 68 had
tried to hold them beside the channel with a region and failed detailed
placement's region check.

What was not checked
--------------------

Trials 78 and 82 were not routed in detail, and trial 80 was not signed off. Trial 81 skipped the antenna
rounds, so its antenna figure is not the flow's. Run 71's and trial 81's
figures are of the RTL before 2686f2d and 16d460b (read-ahead window and
coalescer eviction), which change the translator and the coalescer.
