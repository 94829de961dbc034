Trials 70 to 77: shared tie cells, looping global routes and the ABC script
===========================================================================

Run 67's database (record 25) was still on this machine, so the global
route trials below start from it. Trials ran with four threads.

Tie cells
---------

CI's floorplan step failed on commit d8cb32c: the functional fixes had
taken the starting utilization in the frozen outline to 53.21%, over the
floorplan check's window of 52% within a point. The cell list of run 67's
floorplan shows where the area goes::

    sg13g2_sdfrbpq    12776   811327 um2   61.5%
    sg13g2_tiehi       9147    66385 um2    5.0%
    sg13g2_tielo       2164    15705 um2    1.2%

Every flop is a scan flop with a reset pin, so each flop without a reset
gets its reset pin tied high, and the stock floorplan step
(``repair_tie_fanout``) gives each of the 11,311 tied pins a tie cell of its
own. ``netlist.tcl`` now splits the synthesized tie nets into runs of eight
pins in name order, the kit's fanout limit, and the stock step is skipped
(``SKIP_REPAIR_TIE_FANOUT``). Trial 70 on the RTL of 40faed5::

    Tie cells: 1427 for 2 synthesized, at most 8 pins each
    PASS  utilization            51.71% (cells 1244649 um2, SRAMs 1225317 um2)
    PASS  scan_order             mean hop 22.6 um over 12768 hops, limit 60 um

Nothing in the RTL changed, and the outline stays the one frozen at RTL
freeze. The tag channel loses about 450 of its 520 tie cells with it.

Loops in the incremental global route
-------------------------------------

The two worst paths of run 67 ran through about 50 single-load ``buf_1``
rebuffer cells each. On the placement estimate the series cost 6 ns on the
coalescer path::

    u_coalescer.g_slot[4].last[2]$_DFF_P_/D   with the series   -0.47
                                              without it        +5.53

Trial 69 had taken the series out and routed their nets again
incrementally, and read -3.411 ns. The reason is in its guides. The net
from ``_122334_`` to two ``last[2]`` flops has four pins within 21 by 11 um,
and the incremental route gave it 955 guide boxes, about 11 mm, within a box
of 72 by 58 um (0.942 pF, 2.0 ns on one gate). Metal2 and Metal3 were full
there while Metal4 and Metal5 had room::

    gcell usage/capacity   Metal2 15/15  Metal3 17/17  Metal4 8/15  Metal5 4/17

So the series are the stage's setup repair answering routes that the
incremental router laid in loops. A route of the whole block from scratch
lays no such loops. ``grt_repair.tcl`` (b77fa19) now takes the series out,
routes the block from scratch, repairs setup by sizing and pin swaps only,
repairs hold if it fails, legalizes and routes from scratch once more.

===================================  =========  ========  =====  ====
Run 67's database, slow corner       Setup      TNS       Hold   Slew
===================================  =========  ========  =====  ====
Stage as it was (run 67)             -0.850 ns  -42.4 ns  0.000  63
Series out, full route (trial 72)    -0.651 ns  -39.3 ns
Then sizing only (trial 73)          -0.481 ns  -8.0 ns   0.023
The script of b77fa19 (trial 75)     -0.575 ns  -11.1 ns  -0.05  238
Slew repair, full route (trial 76)   -0.628 ns  -18.0 ns  -0.07  341
Slew repair, incremental (trial 77)  -1.342 ns  -199 ns   0.03   216
===================================  =========  ========  =====  ====

Trial 73 ran outside the stage with slow libraries only, so its hold figure
is the slow corner's. Every route from scratch moves the detours of nets
that leave a macro channel, so a repair of slew made on one route does not
hold on the next (trial 76), and an incremental route after it lays loops
again (trial 77). The script therefore leaves slew, capacitance and hold as
trial 75 did, with 238 slew violations on the estimate, most of them on
antenna diodes and the SGL line buffers' scan and data nets. They are
judged by the sign-off on the extracted route.

The remaining worst paths are logic, not wire. The translator's
``active_host[63]`` comes from ``host_high_pending`` through the 32-bit
increment of the address's upper half, which synthesis built as a ripple
of NAND2 and NOR2 pairs (about 4 ns), and the intake's ``first_data`` and
``second_data`` enables come from ``park_token`` through the translator's
choice of its next frame and a fanout tree of eight levels.

ABC's delay script
------------------

Trial 74 mapped the same RTL with ABC's delay script (``ABC_AREA = 0``).
The cells came out smaller (51.52% starting utilization against 51.71%),
and the placement's TNS better (-2.9 ns against -5.1 ns), but its worst
path got worse, -0.532 ns against -0.191 ns: the tag compare from
``tag_ram1`` to ``c5_way`` was mapped to NAND4 and NOR4 cells of 0.3 to
0.6 ns each. The area script stays.

What was not checked
--------------------

Trials 72 to 77 ran on run 67's database, which has the RTL before
2045d83 and 138cb49 and one tie cell per pin. None of them was routed in
detail.
