Run 35: the first rebuild from a clean checkout through detailed routing
=========================================================================

Run 35 is ``make signoff`` on a clean checkout of commit c3742eb (RTL of
36b8c26), eight threads, with half of Metal2 held back over the spine
crossing (record 15) and the detailed route stopped after iteration 6.

Placement, tree and global route
--------------------------------

The placement and the tree gave the same figures as runs 29 and 32 after
the tree's repair, -0.443 ns (TNS -4.2 ns) at the slow corner and +0.099
ns hold at the fast corner, with 1,683 hold buffers. The global route had
no overflow after its second round of extra iterations (8.97 m, Metal2 41.1%
and Metal4 11.8% used), and its first two detailed passes matched run 34
exactly, so the route repeats at a fixed thread count.

Detailed route
--------------

=====  ==========  ==========  ============
Pass   Run 29      Run 35      Run 35 time
=====  ==========  ==========  ============
1      83,475      81,098      31 min
2      47,928      43,732      32 min
3      46,201      41,479      33 min
4      7,243       3,690       16 min
5      4,217       1,218       10 min
6      3,350       710         7 min
7      not run     515         5 min
=====  ==========  ==========  ============

The route took 2 h 04 min. Its last report gives 344 shorts and 171
spacing violations, 370 of them on Metal2::

    [INFO DRT-0199]   Number of violations = 515.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing      128     32     11      0
    Short              242     62     33      7

They sit in three places, all at an SRAM corner or channel mouth:

=====================================  ==========  =================================
Area (um)                              Violations  Next to
=====================================  ==========  =================================
x 906 to 981, y 1,461 to 1,525         292         south-east corner of ``ctx_ram1``
x 1,432 to 1,472, y 1,374 to 1,438     158         west mouth of the tag channel
x 2,265 to 2,372, y 1,209 to 1,545     51          east mouths of the SGL and tag
                                                   channels
=====================================  ==========  =================================

The reserve ends at x = 1,425 um, so the tag channel's mouth, 80 um
further east, kept its crowding; the reserve moved the rest of the spine's
violations out of the crossing.

The stage failure
-----------------

After the route the flow's own antenna loop found 132 violations and
inserted 290 diodes, but legalization could place none of them, because
the filler had been placed before the route::

    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [INFO DPL-0034] Detailed placement failed on the following 290 instances:
    [ERROR DPL-0036] Detailed placement failed.

The stage stopped before it wrote ``5_2_route.odb``, so the two hours of
routing were lost, and ``make signoff`` went on to checks that all ended in
errors for want of ``6_final.odb``. The antenna repair now runs in
``POST_DETAIL_ROUTE_TCL``: it saves the route first, takes the filler out
around the repair, puts it back, and routes the diodes' nets again. When
the database already has wires, the router's first three iterations run in
an incremental rip-up mode instead of ripping up every net, so that second
route is not expected to start over.

Run 35 was resumed at the detailed route with that change (commit 394b5d6).
The placement, tree and global route databases were kept, because nothing
that they depend on had changed.

Next trial: a wider reserve (run 37)
------------------------------------

Run 37 routed run 35's tree globally with the reserve taken east to
x = 1,490 um, just short of the tag macros' keep-out, and a second reserve
of half of Metal2 below the south-east corner of ``ctx_ram1`` (x 880 to
1,000 um, y 1,440 to 1,505 um). The route had no overflow, with 9.05 m
against 8.97 m. The Metal2 guide area fell by 30% at the ``ctx_ram1``
corner and by 23% at the tag channel's mouth, and stayed within 3% in the
crossing and at the east mouths (a script outside the repository, summing
guide areas by layer over each area). It has not been routed in detail.

A first try of run 37 had the second area reach 22 um into ``ctx_ram1``.
The router then reported more Metal2 after the adjustments than the layer
has, so a region adjustment over a macro gives that macro's blocked
capacity back::

    Metal2     Vertical       980732       1356503          -38.32%

That try was stopped, and a reserve must stay clear of every macro and its
keep-out.

The routed timing
-----------------

The route saved by the hook (``5_2_route_drt.odb``, before the antenna
repair) was extracted with the kit's rules and timed with the flow's
constraints at both corners (a script outside the repository). It is far
from the tree's figures:

=======================  ==========  ==========
Slack (ns)               Slow        Fast
=======================  ==========  ==========
Setup                    -5.058      +2.389
Setup TNS                -2,676.9    0
Hold                     -0.227      -0.479
=======================  ==========  ==========

1,553 endpoints miss setup. The worst path runs from ``flush_parking`` to
``u_parking.bank_address[21]`` through a ``nand4_1`` that drives 0.228 pF
with a 4.0 ns slew, then a ``nor2_1`` on 0.202 pF, so small gates now drive
long routed nets that the placement estimate had short. The worst hold miss
is at ``tag_ram0``'s address pins at the fast corner: the SRAM clock pin
arrives 0.23 ns after the launching register instead of leading it, with
0.262 ns on the last wire from its leaf buffer.

The repair on the routed block (``flow/rxdma/route_repair.tcl``) was tried
once on a copy of that database and stopped at the first setup move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'fanout16936/X' and net 'net16936' at grid (853200, 1270800): found
    route to 1 pins, expected 4

The global routes are not in memory when the routed database is loaded, so
the script must route globally again before it repairs. It is not part of
the flow.

The antenna repair in the route stage's hook placed all 290 diodes and
left 12 nets (15 pins) with antenna violations, from 132. The router's
second run, incremental, went 9,984, 2,536, 2,143, 1,085, 934, 817 and 812
violations in 41 minutes, so the stage ended with more than the first
run's 515 (355 Metal2 and 105 Metal3 shorts among them)::

    [INFO DRT-0199]   Number of violations = 812.
    [INFO ANT-0002] Found 12 net violations.
    [INFO ANT-0001] Found 15 pin violations.

The second run kept the first run's iteration limit, and its last passes
gained little, so a longer limit there would not by itself clear the
three crowded areas.

The finished block
------------------

With the route stage complete, ``make finish`` wrote the filled GDS at
18:36, and ``make check-floorplan``, ``check-clocks`` (on the tree),
``check-channels``, ``check-xprop`` and ``check-scan`` (all eight chains
shift on the final netlist, 432 s) passed. ``make handoff`` wrote every
view, and ``make congestion-image layout-image`` the two pictures in
``runs/``.

The sign-off groups that need the layout (``signoff run --only
timing,layout,decks,logic``) then ran on it from the repository. Their
results as far as they had come at the time of writing:

===========  =========  ==============================================
Check        Result     Figure
===========  =========  ==============================================
size         pass       58,043 cells
placement    pass
equiv        pass       functional mode only (scan held off)
grid         pass
parasitics   pass
corners      pass       max and min RC from the nominal rules x 1.12
                        and x 0.88
structure    fail       pcie_rd_addr[5:0] constant (by design); passes
                        with the allow entry added after this run
crossings    fail       3,049 unlisted; passes with the seven crossing
                        entries added after this run (9 of 9 items)
antenna      fail       12 nets, worst ratio 337.5 against 200
electrical   fail       530 pins over the slew limit and 280 over the
                        capacitance limit at the slow corner
slack        open       setup -6.094 ns (2,468 endpoints), hold -0.396
                        ns fast at tag_ram0, recovery in shift -1.158 ns
lvs          fail       23 shorts
routing      fail       275 rule violations, 116 shorts
clocks       fail       clock slew 219 ps at the typical corner on 30
                        gated SGL line-buffer pins (limit 150)
constrained  pass
exceptions   pass
sdc          pass
macros       pass
power        pass
ir           pass       static drop within 3% on both rails
rtl          pass       functional mode only (scan held off)
drc          running    the kit's deck was still running at the time of
                        writing
===========  =========  ==============================================

The worst setup path has small gates on nets of 0.2 pF, far more than
the placement's estimate gave the same path, and nothing is repaired after
the route, so long routed nets are the likely cause of the slew,
capacitance and setup misses. The nets have not been compared one by one
with their global routes yet. A routed-block repair (design and timing, with
the global routes rebuilt first) is the next stage to add to the flow.
