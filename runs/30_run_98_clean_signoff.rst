Run 98: make signoff from a clean checkout of the present RTL
=============================================================

Why a clean make signoff failed
-------------------------------

``make signoff`` on a clean checkout of 6396e33 ended with exit code 2. The
flow never wrote ``6_final.v``, so B0's patch stopped on a missing file,
and every B0 check that reads A0's final database failed with it::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/rxdma/results/ihp-sg13g2/rxdma/base/6_final.v'
    make[1]: *** [eco/eco.mk:110: b0-patch] Error 1
    FAIL  setup: B0_CHECK_A0 is not set or its file is missing

Two faults in the scripts caused this.

The hold fix on the routed block (``route_hold.tcl``) is sourced at the end
of ``route_antennas.tcl``, the flow's POST_DETAIL_ROUTE_TCL. The flow
sources that hook inside a procedure (``source_step_tcl``), so the fix's
settings (``hold_dir``, ``hold_modes`` and the rest) became locals of that
procedure, and its own procedures stopped at the first read of
``$::hold_dir``. The detailed-route step then failed after its antenna
rounds, and ``5_2_route.odb`` and everything after it were never written.
``make route-hold``, where the fix had been tried, runs the script at the
top level and could not show this. Sourced inside a procedure with stub
inputs, the script stopped with::

    can't read "::hold_dir": no such variable

7709303 declares those settings global. With the same stubs the script
then runs on to its extraction.

``b0-patch-fault`` reads the B0 synthesis netlist, which ``b0-eco`` makes,
and ``make signoff`` ran it before ``b0-eco``, so on a clean checkout it
failed even with A0 routed. f117445 runs it after ``b0-eco``.

Run 98
------

Run 98 is ``make signoff`` on a clean checkout of 7709303 (the RTL of
41ea31e and the flow with the global hold settings) at eight threads. Run
97, the same command on 6396e33, was stopped in synthesis once the first
fault had been found. The checkout of run 98 has the old order of the B0
steps, so its ``b0-patch-fault`` fails as described above and was run again
after ``b0-eco``.

The flow reached GDS in 4 h 29 min (synthesis to finish). The detailed
route with its antenna rounds and the hold fix took 2 h 26 min of it::

    Log                        Elapsed/s
    3_4_place_resized               1307
    4_1_cts                         2768
    5_1_grt                         2250
    5_2_route                       8778
    6_report                         403

Placement ended at -0.016 ns (one endpoint), and the tree at -0.303 ns,
TNS -1.0 ns, with four endpoints failing (``c5_hit`` in the SGL cache). The
global route had no overflow after its first route, and ``make
check-channels`` found none in any macro channel or mouth after the
repairs either::

    Total          3691224        928350           25.15%             0 /  0 /  0
    grt_repair: after the repairs, 101 slew and 2 capacitance violations, worst setup -0.592 ns
    grt_repair: after antennas, worst setup -0.611 ns
    channel_overflow: no overflow in 7 channels and their mouths

The detailed route converged to no violation at its twelfth iteration, as
run 84's did::

    run 84   61409 24701 23897 1253 204 169 31 24 3 3 3 0
    run 98   60819 27128 25925 1070 216 158 152 119 99 47 23 0

The first antenna round left 7 nets over the rule and the second none. The
hold fix then extracted the block and timed both modes at the three
corners, put 35 delay cells at the scan and data pins short of hold at the
fast corner, routed them with no router violation, and timed again::

    route_hold: before  func  fast hold -0.033 ns, 16 failing, 35 under the margin; setup +2.556 ns
    route_hold: before  func  slow hold +0.029 ns, 0 failing; setup -0.707 ns, 16 failing, TNS -4.366 ns
    route_hold: round1  func  fast hold +0.020 ns, 0 failing, 0 under the margin; setup +2.556 ns
    route_hold: round1  func  slow hold +0.029 ns, 0 failing; setup -0.707 ns, 17 failing, TNS -4.320 ns
    route_hold: setup loss below the 0.100 ns margin, 0.006 ns at most

============================  ============================  ==========================
Figure                        run 84 (cab0f68), sign-off    run 98, hold fix's timing
============================  ============================  ==========================
Setup, slow, func             -1.055 ns, 261 endpoints       -0.707 ns, 17 endpoints
Setup TNS                     -54.4 ns                       -4.320 ns
Hold, fast                    -0.159 ns, 62 endpoints        +0.020 ns
Channel overflow after repair 82 tracks                      0
Router violations             2                              0
============================  ============================  ==========================

The hold fix's timing read run 84's sign-off figures to the picosecond
(record 29), but it is the flow's own timing. The sign-off figures of run
98 are below.

After the flow
--------------

``make check-floorplan`` passes (52.87% at the floorplan, 52.97% after
global placement). ``make check-scan`` shifts all eight chains of the
final netlist. ``make check-xprop`` and ``make check-rdc`` pass. ``make
check-clocks`` fails on the tree, as in run 84 but with other SRAMs: the
``core_clk`` registers spread 0.369 ns from the mean at the slow corner
(limit 0.30, 0.253 ns at the fast corner), and 15 of the 16 SRAM clock
pins are outside their window at the slow corner. All but ``sgl_bank3``
are ahead by too little (the parking banks by 0.56 to 0.64 ns, the SGL
banks by 0.64 to 0.66 ns and the two-clock RAMs by 0.63 to 0.68 ns, all
against 0.70 to 0.90, and the tag RAMs by 0.87 ns against 0.90 to 1.10),
and ``sgl_bank3`` is 1.031 ns ahead. At the fast corner 6 pins are ahead by
too little.

Sign-off of A0
--------------

The A0 sign-off of run 98 (``signoff run signoff/rxdma.toml``, eight
cores) passes design, size, structure, antenna, placement, grid, equiv,
crossings, bench, parasitics, corners, power, constrained, exceptions,
sdc, macros, gatesim (24 of 24 runs), ir and rtl. Routing and lvs found
nothing and failed only because the pending rows of run 84's router short
were still listed. It misses::

    OPEN  slack   fail setup/func/slow_1p08V_125C: -0.70687 ns (at least 0),
                  u_core.tag_ram0.macro/A_DOUT[50] to u_core.u_sgl_cache.c5_hit$_SDFFCE_PP1P_/D;
                  17 of 27520 endpoints miss, by 4.32 ns in all
    OPEN  electrical  slew 38 pins over at the slow corner (park_bank0 A_BIST_ADDR[5] 1.129 ns),
                  capacitance 5 pins (tag_ram0 A_DOUT[36] 105.6 fF), fanout 5 clock buffer outputs
    OPEN  clocks  fail slew/func/typ_1p20V_25C: 341.14 ps (at most 150); 2 of 13134 pins over
    OPEN  mutants, coverage  no baseline, because the entry rate bench's separate_buffer run fails

The five worst setup paths all start at the tag RAMs (-0.707 ns into
``c5_hit``, -0.694 ns into ``duplicate_way[0]``, -0.647 ns into
``sgl_bank1``'s address, -0.522 ns into ``c5_way``). Static IR drop is
0.17% on VDD and 0.18% on VSS. The routing check found no violation, and
LVS matched, so those rows were removed, as was the channel overflow
row, since ``make check-channels`` passes.

DRC is clean in every deck (3 of 3 items, 66 minutes). The sign-off's
verdict was::

    SIGNOFF FAIL rxdma (not signed off): 21 passed; failed: routing, lvs;
    open: coverage, mutants, slack, clocks, electrical

With the two stale rows removed, every failure left is on the pending
list. ``runs/signoff.csv`` holds the figures it recorded (setup
-0.707 ns, hold +0.020 ns, 114,239 synthesized cells, 137.7 mW).

Revision B0
-----------

The B0 steps of run 98 ran on its routed A0. ``b0-patch-fault`` failed
first, on the old order described above::

    FileNotFoundError: [Errno 2] No such file or directory: '.../build/b0/synth/results/ihp-sg13g2/rxdma/base/1_2_yosys.v'

Run by hand after ``b0-eco`` in the same folder, it passes (the patch
without its second moved pin differs at ``fc_rx_ready``). The ECO itself
proved its patch and routed it with A0's wires held::

    proof: 0 of 266 points differ
    ECO B0: 31 cells added, 1 A0 nets removed with no load left, 61 filler cells removed
    under the new cells, 44 nets routed with A0's wires held, 0 markers in the block

``make check-scan`` shifts all eight chains of the B0 netlist (chain 3
with the five new flops), and ``b0-check-cells`` (31 cells changed, none
moved), ``b0-check-clock`` at both corners, ``b0-check-frozen`` and the
three fault targets pass. The arbiter's benches pass on B0's RTL and gates
and fail on A0's, as they must.

The B0 sign-off was started by hand beside the one in ``make signoff``, to
have its figures sooner. Up to this record it passes design, size,
structure, frozen, bench, equiv, crossings, placement, antenna, grid,
power, parasitics and corners. Routing and LVS found nothing and failed
only on their pending rows from run 84's held-route short, which are
removed with the ``b0_eco`` row. Setup reads -0.706 ns on 17 of 27,530
endpoints (A0: -0.707 ns on 17 of 27,520), hold passes, and the
electrical misses are A0's with 7 fanout pins in func against A0's 5.
DRC is clean (3 of 3 items), and the verdict was::

    SIGNOFF FAIL rxdma_b0 (not signed off): 22 passed; failed: routing, lvs;
    open: coverage, mutants, slack, clocks, electrical

With the stale rows removed, every failure left in A0 and B0 is on the
pending list. ``make signoff`` has not been run again at the commit with
the new step order and pending rows to show that end to end.
