Runs 38 and 39: global-route detours, SRAM gaps and the repair on the routed block
=================================================================================

Three findings on run 35's finished block changed the flow before the next
rebuild. The routed timing was far worse than the tree's because the global
route detours many nets around the channel ends, the kit's DRC found the
stacked SRAM pairs touching, and the shift-mode reset bound counted the
clock tree's latency. Runs 38 and 39 rebuilt the block with the fixes and
both stopped in the global route. Run 39 was resumed there with the route
allowed to go on over two tiles.

Why the routed nets were long
-----------------------------

Run 35's saved route was compared, net by net, with each net's bounding box
and with its global-route guides (a script outside the repository, reading
the routed database and ``route.guide``)::

    routed wire          7.129 m
    bounding boxes       5.548 m
    nets more than 300 um over their box       1,274
    nets more than 1.5 x their guides + 300 um     0

The worst are nets in or beside a channel. A 432 um net at the south-east
corner of ``ctx_ram1`` was routed over 2.9 mm, and a 560 um net in the tag
channel over 3.3 mm. The detailed route follows the guides closely, so the
detours are the global route's. A net with pins in a channel can leave only
by the channel's ends, and the placement estimate draws a Steiner tree
straight across the SRAMs, so the repair after the tree never saw these
loads. The worst setup path of run 35 (-5.058 ns) has a ``nand4_1`` on
0.228 pF and a ``nor2_1`` on 0.202 pF for this reason.

Fix: the flow's own repair after the global route, on the router's
parasitics, is turned on (``SKIP_INCREMENTAL_REPAIR = 0``, commit 6102f89).
On run 35's route the router's estimate read -3.648 ns where extraction read
-5.017 ns, so it sees most of the loss.

SRAMs that touch
----------------

The kit's DRC of run 35's GDS (the sign-off drc check, stopped by the end
of the session before its last deck) found::

    NW.b1    774    Min. PWell width between NWell regions (different net) 1.80 um
    M2.b   3,898    Metal2 space

The sign-off check itself does not count these, because it takes the SRAMs
as black boxes. Run again to its end on the same GDS after this session's
route trials (48 minutes at four jobs), it reports only the 51 errors
outside them (30 M2.b, 3 M3.b, 12 M4.b, one M4.e, 4 M5.b, one V4.b, at
``ctx_ram1``'s corner and the tag channel's west mouth), with no density
check. The decks' own reports in the check's folder hold the rest.
3,869 of the Metal2 errors and every NWell error lie on three lines, y =
348.9, 1,289.7 and 1,518.4 um, where two SRAM pairs of one stack meet back
to back. Each SRAM's NWell runs to its outline and its Metal2 edge shapes
stop 0.025 um short of it. The rest (19 on Metal3 to Metal5 and one via)
are router violations at ``ctx_ram1``'s corner.

Fix: 2 um between the pairs (run 38, commit 6c26413), then one
global-route tile, 7.2 um (run 39, commit 0a74699).

The global route of runs 38 and 39
----------------------------------

Run 38 (2 um gap) ended its first global route with one Metal5 tile one
track over at the tag channel's east mouth, from the 15th extra iteration
to the 30th::

    comment: capacity:27 usage:28 overflow:1
    bbox = (2289.6000, 1375.2000) - (2296.8000, 1382.4000)
    [ERROR GRT-0116] Global routing finished with congestion.

The gap moves the SRAM edges off the places they had on the router's 7.2 um
grid, so run 39 used a gap of exactly one tile. Its placement differs from
run 35's all the same: the tree took 1,976 hold buffers against 1,683, and
the tag channel holds cells over 67% of its area against 62%. The first
route then kept 2 to 10 tiles over inside the tag channel (x 2,246 and x
1,505 to 1,541 um) through 30 iterations and five more rounds in which the
router dropped one clock net's non-default rule each, and failed with two
tiles one track over.

========================  ========  ========  ========
Tag channel               Run 35    Run 38    Run 39
========================  ========  ========  ========
Cell area / channel area  0.62      -         0.67
Hold buffers (block)      1,683     -         1,976
First route, overflow     0         1         2
========================  ========  ========  ========

Run 39 was resumed at the global route with ``-allow_congestion`` (commit
57bb6ce). What stays over is a miss of the channel target, which ``make
check-channels`` measures per channel and fails on. The cause to work on is
the tag channel's cell density.

The flow's repair after the global route then ran on the router's
parasitics. Its design repair inserted 482 buffers on 375 nets (188 slew,
15 fanout and 220 capacitance violations), and its setup repair took the
router's estimate to -0.634 ns (TNS -4.5 ns, 19 endpoints, the tag compare
into ``c5_way``)::

    final |  9 | 511 | 379 | 0 | 253 | +0.2% | -0.634 | -3.6 | -4.5 | 19 | u_core.u_sgl_cache.c5_way$_DFFE_PP_/D

Its hold repair then found 1,222 endpoints within the 0.1 ns margin, worked
them down to -1.0 ns TNS in 480 passes, and stopped making progress in the
router: every hold move sent the router's maze search back into the
over-full tag channel. After 40 minutes without a line in the log, and
with ``GRT-0232`` (routing congestion too high) printed, the stage was
stopped. The setup and design repair moved into the project's own hook
after the global route (``flow/rxdma/grt_repair.tcl``, commit 28b654d), and
hold is left as the tree's repair made it. Run 39 was resumed at the global
route a second time, and stopped again before the hook, in the flow's
incremental route after its power recovery::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

The router clears ``-allow_congestion`` at every call, and the flow passes
``GLOBAL_ROUTE_ARGS`` to its first route only. ``flow/rxdma/grt_prepare.tcl``
(before the route, commit e84742d) now gives the flag to every call, and run
39 was resumed a third time. Its first route again left the two tiles, and
the flow's incremental route after the power recovery, now allowed to go
on, spent its time in the router's overflow rounds, dropping a clock net's
non-default rule at each (21 more in 10 minutes). Run 39 was stopped there,
because its detailed route could no longer finish within the session.

Run 40 tried the cause directly, with run 39's flow and a partial placement
blockage that holds the placer to half of the tag channel's area (not
committed). The channel's cells fell from 46% to 24% of its area at global
placement, but the tag compare then lay outside the channel, and the
one-cycle path from the tag RAMs to the SGL bank address missed by 2.479
ns after placement and 2.294 ns after the tree (run 39: 0.045 and 0.265 ns).
The global route was worse everywhere, with 9,649 and 5,025 tiles over
after 5 and 10 iterations against 533 and 6, and the run was stopped. The
compare logic must stay in the channel, so demand has to come out of the
two tiles that stay over, not out of the whole channel.

The shift-mode reset bound
--------------------------

In shift mode the reset pins reach every register through the scan-mode
bypass, bounded by ``set_max_delay 7.5 -ignore_clock_latency``. The input
delay was taken at the registers' mean clock arrival, which put 2.64 ns of
tree latency at the pin, so sign-off read -1.158 ns on 2,316 endpoints.
Timed on run 35's final database with the flow's extraction (outside the
command)::

    input delay at the mean arrival   core_rst_n to record_line[112]/RESET_B   -0.70 ns
    input delay at the clock edge     same path                                +1.94 ns

The shift constraints now take the reset pins at the clock edge (commit
4663477). The functional constraints, where the pins reach only the
synchronizers, are unchanged.

Clock spacing in the tag channel (run 41)
-----------------------------------------

The two tiles that stayed over lie at the east end of the tag channel,
where the SGL cache's gated line-buffer clocks cross it. Of their 27 and
22 nets, 6 and 9 are clock nets, and the tree gives the upper levels of
every gated sub-tree a double-spacing rule. The router itself dropped that
rule from one such net per round in runs 39 and 40 without converging.

Run 41 routed run 39's tree globally with the rule taken off the 176 nets
of the gated sub-trees before the route (``flow/rxdma/grt_prepare.tcl``,
commit 57fccbf). The main trunks keep it::

    congestion after 5 / 10 iterations      357 / 5 tiles (run 39: 533 / 6)
    Total          3691224        953340           25.83%             0 /  0 /  0

So the overflow came from the clock rule, not from the channel's cells.
The project's own repair hook after the route then stopped at its first
estimate with EST-0104, once the flow had estimated and reported before
it, so the hook was dropped and the flow's own repair (design, setup and
hold) is on again (commit ac601f6). Run 41 repeated the stage with it, in
28 minutes and with no overflow after the repair's incremental routes:

==========================  ===============  ===============
Router's estimate           Run 39 (stopped)  Run 41
==========================  ===============  ===============
Design repair buffers       482 on 375 nets  395 on 299 nets
Setup after repair          -0.634 ns        -0.549 ns
Setup TNS (stage report)    -4.5 ns          -12.63 ns
Hold after repair           did not finish   -0.095 ns in a 0.1 ns margin
Overflow                    2                0
==========================  ===============  ===============

``make check-channels`` on run 41's route finds no overflow in the seven
channels and their mouths. The setup misses that remain are the tag
compare into ``c5_way``.

Run 41's detailed route
-----------------------

Run 41's global route was then routed in detail at eight threads with the
committed settings (the stage was started by hand on run 39's tree, not
from a clean checkout):

=====================  ==========  ==========
Violations after pass  Run 35      Run 41
=====================  ==========  ==========
1                      81,098      53,882
2                      43,732      35,658
3                      41,479      35,495
4                      3,690       2,840
5                      1,218       395
6                      710         155
7                      515         73
Time                   2 h 04 min  1 h 08 min
=====================  ==========  ==========

The hook then found 133 antenna violations and placed 254 diodes, and its
second route went 7,340, 1,361, 1,102, 162, 136, 120 and 99 violations in
18 minutes, so the stage ended with 99 (run 35: 812) after 1 h 30 min in
all. Twelve nets (16 pins) still break the antenna rule, as in run 35. The
route saved before the antenna repair was extracted with the flow's rules and timed
outside the sign-off command:

==============================  ==================  ==================
Routed, extracted               Run 35              Run 41
==============================  ==================  ==================
Setup, slow (TNS)               -5.058 (-2,676.9)   -2.093 (-282.9)
Hold, slow / fast               -0.227 / -0.479     +0.082 / -0.061
Slew / capacitance violations   350 / 217           133 / 67
==============================  ==================  ==================

The worst setup paths end at ``u_core.u_sgl_cache.bank_address[14]`` and the
enables of the SGL line buffers' clock gates. Nothing of run 41 has been
through the sign-off command.

The repair on the routed block
------------------------------

``flow/rxdma/route_repair.tcl`` was tried on a copy of run 35's route stage
result (``5_route.odb``) at four threads, outside the flow. Three tries
stopped at once with EST-0104 (inconsistent parasitics state): this build
refuses both the router and the resizer once a SPEF has been read, and an
estimate is left inconsistent when cells (the filler) are removed after it.
The script therefore takes the filler out first, rebuilds the global route
from the guides in the database (3 s), and repairs on the router's
estimate with a setup margin of 0.3 ns. The fourth try ran through:

================================  =============  ============
Run 35's route                    Before         After
================================  =============  ============
Setup, slow (extracted)           -5.017 ns      -2.430 ns
Setup TNS, slow                   -2,690.9 ns    -1,015.3 ns
Hold, slow / fast                 -0.208 / -0.474  +0.004 / -0.327
Slew / capacitance violations     350 / 217      75 / 28
Router violations                 812            9,253
================================  =============  ============

The repair inserted 638 buffers for slew, capacitance and fanout, and 324
buffers and 487 upsized cells for setup, and the router's estimate ended at
-0.706 ns within the margin. But 18,130 nets lost their wires, and their
route went 67,609, 26,996, 24,349, 8,447, 6,139, 5,409 and 4,889
violations, then 9,253 after its antenna repair and a second route (3 h 44
min in all). A repair of this size on a routed block spoils the route, and
extraction read 1.7 ns worse than the router's estimate. The script is not
part of the flow. It is meant for the last few violations once the repair
after the global route has done the bulk.
