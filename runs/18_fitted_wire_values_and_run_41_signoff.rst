Runs 41 to 47: sign-off of run 41, fitted wire values and the clean rebuilds
============================================================================

Run 41's route stage was finished by hand (fill, final database, extraction
and GDS) and its final database went through the sign-off's layout and
timing groups. The routed block lost about 1.5 ns against the router's
estimate, and most of that loss came from the platform's wire values, so
the estimates now use values fitted to the extraction of this route. Run 43
repeated run 41's global route with them, and run 44 rebuilt the block from
a clean checkout. Run 44 was lost with the machine during its sign-off, and
run 42, an earlier clean rebuild, was stopped in its detailed route when
the fitted values landed. The logs of runs 41 to 44 went with the machine,
so the figures below are those written down while the runs went on, and
no tool lines can be quoted.

Sign-off of run 41
------------------

``signoff run signoff/rxdma.toml`` with the layout and timing groups, on
run 41's final database (DRC and LVS not run):

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
slack           OPEN    setup -2.833 ns at the slow corner in func
                        (``last_exchange[4]`` to ``bank_address[14]``),
                        1,540 of 26,055 endpoints, TNS -830.2 ns; hold
                        -0.0377 ns at the fast corner, 2 endpoints in both
                        modes (``tag_write_data[50]`` to
                        ``g_buffer[0].stored[15]``)
electrical      OPEN    slow corner: slew over on 265 pins (worst 6.103 ns),
                        capacitance over on 119 (worst ``fetch_line[28]/Q``
                        450.9 fF); typical: 25 and 71 (``ctx_ram1`` A_DOUT[42]
                        180.5 fF against 64); fast: 4 and 34
antenna         OPEN    12 nets, worst ratio 1,001.6 on Metal4
routing         OPEN    25 rule violations and 7 shorts, all within x 1,260
                        to 1,345 um, y 1,370 to 1,410 um
clocks          OPEN    typical corner slew 247.8 ps against 150 on 27 pins
                        of ``g_buffer[1].stored``
constrained     FAIL    ``scan_in[3]`` without input delay,
                        ``active_entry[37]/SCD`` unconstrained
==============  ======  ====================================================

The lock, structure, placement, equivalence, grid, crossings, parasitics,
corners, power, macros, IR and exceptions checks passed.

The constrained failure came from the hold repair. It put a delay cell
(a ``sg13g2_dlygate`` cell) between ``scan_in[3]`` and its port buffer, and
the constraints found the scan ports' first register by following buffers
only. They now follow delay cells as well (commit 6791d78), and the same
database then read constrained in both modes, with +3.47 ns on the scan
input paths in func and +10.56 ns in shift.

Where the routed paths lose time
--------------------------------

The 50 worst routed paths of run 41 were timed twice, once on the router's
estimate and once on the extracted parasitics (a script outside the
repository). They lost 1.68 ns on average. Wire capacitance and resistance
explained 66% of the loss, longer routes than the guides 1.1%, and the
clock arrival moved by -0.05 ns. The platform's Metal5 capacitance,
0.086 fF/um, is about that of an isolated wire, but 56% of a Metal5 net's
capacitance in this block is to its neighbours.

Fix: ``flow/rxdma/layer_rc.tcl`` (commit 90c968f) sets the layer values from a
least-squares fit of extracted capacitance and resistance against routed
length per layer and via count, over the 38,148 signal nets of 20 um or more
of run 41's route. The flow reads it at every stage, and the project's own
checks read the same file.

=========  ==================  ==================
Layer      Platform fF/um      Fitted fF/um
=========  ==================  ==================
Metal2     0.169               0.157
Metal3     0.183               0.206
Metal4     0.166               0.164
Metal5     0.086               0.188
=========  ==================  ==================

Resistance fits to 0.44 Ohm/um on every layer and 20 Ohm a via (the platform
has 0.63 to 2.54 Ohm/um and 2 Ohm). On run 41's rebuilt global route the
estimate then read -2.138 ns against -2.093 ns extracted, where the platform
values had read -0.975 ns.

Run 43: run 41's global route with the fitted values
----------------------------------------------------

Run 43 started from run 41's tree (a clone of commit 90c968f, by hand):

==============================  ================  ================
Global route, router estimate   Run 41            Run 43
==============================  ================  ================
Overflow                        0                 0
Design repair                   395 on 299 nets   492 on 361 nets
Setup before repair_timing      -                 -2.350 ns (1,780 endpoints)
Setup after repair_timing       -0.549 ns         -1.269 ns (34 endpoints)
Hold buffers                    -                 557
Stage report                    -0.57 / -12.63    -1.50 / -19.89
==============================  ================  ================

The repair now sees the loads of the routed block, so it has far more to
do, and its worst path (``fetch_line[14]``) did not close. The detailed
route of run 43 finished at six threads, but its results were not read
before the machine was lost.

Run 44: clean rebuild of commit f8141a3
---------------------------------------

``make signoff`` on a clean checkout, eight threads. Run 42, the same on
commit eca5131 without the fitted values, had been stopped in its detailed
route (its tree read -0.388 ns setup and +0.196 / +0.099 ns hold).

==============================  =================================
Stage                           Run 44
==============================  =================================
Clock tree, after repair        setup -0.189 ns, hold +0.132 slow
                                and +0.085 fast
Global route                    no overflow; 389 buffers on 273
                                nets, setup -0.674 ns on 28
                                endpoints (``fetch_line[21]``), 9
                                hold buffers; stage report
                                -0.74 ns, TNS -9.33 ns
Detailed route                  36,516 violations after the first
                                pass, 64 after the last; the
                                antenna hook found 109 and its
                                second route ended at 69
==============================  =================================

Run 44 wrote the GDS and had begun ``signoff run`` when the machine was
replaced, so none of its sign-off figures exist.

Revision B0 on run 41
---------------------

``make b0-eco`` on run 41's final database added 27 cells (5 flip-flops
and 22 gates) and removed the wires of 45 nets. Its route left 369 router
violations in the block against A0's 99, 11 of them within 40 um of the
arbiter, and the scan chains shifted. ``make b0-handoff`` then wrote every
view.

Run 45: clean rebuild and full sign-off of commit f8141a3
---------------------------------------------------------

On a new machine, ``make signoff`` ran again on commit f8141a3 at eight
threads. Every stage repeated run 44 exactly (36,516 violations after the
first route pass, 64 after the last, 109 antenna violations and 69 after
the second route), and the GDS was written about two hours after the start.
The project's own checks then read::

    check_floorplan: all passed
    FAIL  register_spread (core_clk)         0.365 ns from the mean of 2.985, limit 0.30
    FAIL  sram_early u_core.park_bank0.macro/A_CLK 0.659 ns, limit 0.70 to 0.90
    FAIL  sram_early u_core.park_bank2.macro/A_CLK 0.241 ns, limit 0.25 to 0.50
    channel_overflow: no overflow in 7 channels and their mouths
    XCHECK PASS
    check-scan: PASS

and the sign-off::

    SIGNOFF FAIL rxdma (not signed off): 21 passed; failed: lvs, record;
      open: routing, antenna, drc, slack, clocks, electrical

LVS found the layout clean, so the pending row for LVS was removed, which
is what its failure asked for. The record check failed because the
command ran without ``--record``.

==============================  ======================  =====================
Sign-off figure                 Run 35                  Run 45
==============================  ======================  =====================
Setup, slow, func               -6.094 ns (2,468 ep.)   -1.230 ns (785 ep.)
Hold, fast                      -0.396 ns               -0.024 ns (2 ep.)
Slew / capacitance, slow        530 / 280               146 / 79
Antenna nets                    12                      12
Router violations               275 and 116 shorts      3
Kit DRC outside the SRAMs       51                      2
LVS                             23 shorts               clean
==============================  ======================  =====================

The worst setup path runs from ``entry_line[373]`` to
``u_parking.fetch_line[51]``. Port register skew at the slow corner reads
0.714 ns against 0.5 on ``u_context.ctx_write``, and 18 clock pins of the
SGL cache's gated line buffers have 290.7 ps of slew at the typical corner.

B0 was made on this database by the committed script and signed off with
``signoff/rxdma_b0.toml``. The frozen, equivalence and bench checks passed,
but the whole-block route of the changed nets left 9 Metal2 shorts at the
arbiter and 5 LVS shorts.

Trials on run 45
----------------

The held route for B0 (trial 46, commit 41e70e8) routes only the 45 changed
nets, in a scratch session where every A0 wire is a fixed shape, and copies
their wiring back. On run 45's final database it left 5 router markers in
the whole block, 2 of them within 40 um of the arbiter, and no changed net
over the antenna rule. Its sign-off has not been run.

The late registers of run 45's tree are the gated counters of the register
file, whose sub-trees sit below a leaf. The branch script now hangs a gate
whose latest register is over 0.15 ns late on an earlier tree net, and it
tries the SRAM pins again once the branch buffers and the gates have loaded
the trunk (commit 2f8b404). Trial 47 built the tree again on run 45's
placement:

==============================  ========  ========
Clock tree, slow corner         Run 45    Trial 47
==============================  ========  ========
Latest register after mean      0.365 ns  0.271 ns
park_bank0 / 1 lead             0.659 /   0.799 /
                                0.666 ns  0.784 ns
park_bank3 lead, fast           0.238 ns  0.247 ns
check-clocks misses             5         1
Tree setup / hold fast          -0.189 /  -0.179 /
                                +0.085    +0.098
==============================  ========  ========

Trial 47 was not routed.

The repair of the routed block (``flow/rxdma/route_repair.tcl``, trial 46)
now keeps every wire whose net kept its terminals and cells, and routes
only the rest. On a copy of run 45's route, with a setup margin of 0.3 ns,
it read::

    route_repair before    slow setup -0.740 hold 0.230 setup_tns -9.534
    route_repair repaired  slow setup -0.339 hold 0.230 setup_tns -4.378
    route_repair repaired  slew violations 5 capacitance violations 0
    route_repair legalized 400 cells added, 302 resized, 210 moved, 0 removed, 1119 nets with new terminals, 1761 nets to route again

Its route of the 1,761 nets went 12,741, 2,102, 1,871, 182, 45, 45 and 2
violations (run 35's trial: 18,130 nets and 9,253 violations). The antenna
repair then found 24 violations, and the route after it stopped::

    [ERROR DRT-0352] Input route guides are congested.

The script places the diodes after its incremental global route has
ended, so their nets probably had no fresh guides, but this was not
checked. Nothing was extracted, and
the script stays out of the flow until its antenna step routes.

What was not checked
--------------------

DRC and LVS were not run on run 41. The route of run 43 and the sign-off of
run 44 were not read. The held B0 route and trial 47's tree have not been
through the sign-off or a clean rebuild.
