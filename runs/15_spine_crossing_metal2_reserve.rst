Runs 32 and 34: detailed route of the new tree and the spine crossing
=====================================================================

Run 32 is run 29's placement with the tree scripts of c41a0d0 (commit
36b8c26), routed globally with no overflow (8.82 m) and then in detail at
eight threads with the flow as committed. Run 34 is a trial on run 32's
tree database: the same global route with half of Metal2 held back over
one area of the spine. Both detailed routes were cut off when the machine
was shut down, run 32 in its fifth pass and run 34 in its third, so
neither wrote a routed database.

Detailed route
--------------

Violations after each pass, from the router's log (pass 5 of run 32 was
read while it ran):

=====  =================  =================  ================
Pass   Run 29             Run 32             Run 34
=====  =================  =================  ================
1      83,475             82,620             81,098
2      47,928             47,581             43,732
3      46,201             46,038             cut off
4      7,243              6,217
5      4,217              about 3,269, cut
                          off
6      3,350
=====  =================  =================  ================

Run 32's passes took about 48, 50, 60 and 37 minutes. They were slower
than run 29's because run 34's route shared the machine, so only one
detailed route runs at a time from now on.

Where the last violations are
-----------------------------

After run 29's sixth pass, 3,258 of its 3,350 violations lay in one area
of about 250 x 150 um west of the tag channel's mouth. Run 32's global
route guides were read over the area x 1,150 to 1,400 um, y 1,300 to
1,450 um (a script outside the repository, summing guide lengths by layer
and by net):

=============================  ============  ============
Vertical guide length (um)     Run 32        Run 34
=============================  ============  ============
Metal2                         111,500       81,700
Metal4                         66,600        74,600
=============================  ============  ============

A typical logic area of the west wing, x and y 600 to 900 um, carries
102,000 um of Metal2 over 2.4 times the area and only 3,800 um of Metal4, so
the hot area takes about 2.6 times the Metal2 per area. The nets there are
ordinary logic (75,000 um), buffers from timing and hold repair (52,000 um),
the SGL cache's entry line (26,700 um), the through-bus's north stage
(16,900 um) and the parking fetch line (3,300 um). The through-bus corridor
(x 1,146 to 1,284 um) runs straight through the area. Cell utilization in
its tiles is 0.50 to 0.68 against a mean of 0.64, with 24 to 29 pins per
100 um2, so the cells are not packed tighter than elsewhere. The area is a
crossing where the vertical through-bus meets the entry and fill logic
that the east stack's channel mouths feed, and Metal2 is the first layer
the router takes.

Over the whole core the global route used 40.5% of Metal2, 41.6% of Metal3,
12.1% of Metal4 and 10.6% of Metal5, so Metal4 had room to take the
vertical wiring.

Fix
---

The global router now keeps half of Metal2 in reserve over x 1,100 to
1,425 um, y 1,250 to 1,500 um (``set_global_routing_region_adjustment`` in
the routing settings), and a fifth elsewhere as before. On run 32's tree
(run 34) the route still had no overflow, 8.97 m against 8.82 m, and
``make check-channels`` passed in every channel and mouth. The vertical
wiring moved from Metal2 to Metal4 in the area (table above), and the
first two detailed passes ended with 2% and 8% fewer violations than run
32's.

Run 30, which held back half of Metal2 over the whole region west of
x = 1,250 um, overflowed in the west wing's channels and the corridor and
was stopped, so the reserve stays confined to the crossing.

The detailed route now stops after six passes (``DETAILED_ROUTE_END_ITERATION``),
so that a full rebuild reaches GDS within one working session. The
violations left after the sixth pass are listed as a miss, and the repair
after the route is the next stage.

Other results of these sessions
-------------------------------

``signoff run --only size`` passed on run 32's synthesis: 58,043 cells
against the limit of 96,000, 12,402 registers.

``signoff run --only gatesim`` (one job, 56 minutes) ran every testbench
run on the synthesized netlist, from three random starts and from all ones,
and all twelve runs passed. The check ended in an error because the routed
netlist (``6_final.odb``) did not exist yet, so the item is not passed.

Not checked
-----------

Run 34's global route was not taken through detailed routing to the end,
and the reserve was not tried on any other area, so the gain at the later
passes, where the crossing decides the count, is not yet measured.
