Run 105: make signoff of the gated RTL from a clean checkout
============================================================

Run 105 is ``make signoff`` on a clean checkout of b6ae8ec, whose RTL is
that of 3704dd6: the core-reset writer mend (599070b), the write buffer in
quarters and halves, the clock gates and the AND-OR read select of the
crossing FIFOs, without the queue head's walk. Eight threads, beside the
trials below at two to four threads.

The flow
--------

============  =========  ==========  ===========  ===========
Stage         WNS (ns)   TNS (ns)    hold slow    hold fast
============  =========  ==========  ===========  ===========
placement     -0.093     -0.450      0.101        0.094
tree          -0.430     -6.499      0.086        0.030
global route  -0.852
============  =========  ==========  ===========  ===========

The tree's worst path runs from ``park_token[52]`` through the frame
choice into ``remaining_one_q``, about 7 ns of logic, and the next ones
from ``fc_rx_sof`` and the intake FIFO count into the second header
register. The first global route left 36 tiles over, run 98's none::

    Metal2          763632        285732           37.42%             0 /  1 /  3
    Metal3         1042751        440304           42.23%             1 /  0 /  9
    Metal5         1030462        122521           11.89%             2 /  0 / 23
    Total          3691224        961215           26.04%             3 /  2 / 36
    grt_repair: routed again, worst setup -0.815 ns
    Total          3691224        971335           26.31%             3 /  1 / 33
    grt_repair: after the repairs, 234 slew and 5 capacitance violations, worst setup -0.869 ns
    grt_repair: after antennas, worst setup -0.852 ns

The global route finds 4,984 clock nets, and the 554 below the clock
gates route at normal spacing. The detailed route reached no violation at its eighth iteration::

    run 98   60819 27128 25925 1070 216 158 152 119 99 47 23 0
    run 105  63630 26825 24879 1004 54 40 40 0

The antenna rounds left 8 nets over the rule after the first round and 1
after the second and the third. The hold fix then timed the extracted
block::

    route_hold: before  func  slow hold +0.079 ns, 0 failing, 0 under the margin; setup -0.751 ns, 100 failing, TNS -26.586 ns
    route_hold: before  func  fast hold -0.195 ns, 8 failing, 34 under the margin; setup +2.413 ns, 0 failing, TNS 0.000 ns

It put 34 delay cells at scan and data pins short of hold at the fast
corner and left one endpoint 1 ps short::

    route_hold: round1  func  slow hold +0.112 ns, 0 failing, 0 under the margin; setup -0.751 ns, 100 failing, TNS -26.643 ns
    route_hold: round1  func  fast hold -0.001 ns, 1 failing, 3 under the margin; setup +2.413 ns, 0 failing, TNS 0.000 ns

The flow reached GDS in 4 h 31 min, as run 98's did in 4 h 29 min, with
more time in the global route's repairs and less in the detailed route::

    Log                        run 98/s   run 105/s
    3_4_place_resized              1307         715
    4_1_cts                        2768        1611
    5_1_grt                        2250        5926
    5_2_route                      8778        7247
    6_report                        403         339

The steps after the flow
------------------------

``make signoff`` runs its checks, the A0 sign-off, the B0 steps and the B0
sign-off one after another, which would have ended past the working day.
Once the flow had written its final database, we stopped the command and
ran the same targets by hand in two streams at once: the project's checks,
the hand-off and the A0 sign-off in one, the B0 steps and the B0 sign-off
in the other. Neither stream reads what the other writes.

The first B0 stream stopped at the patch::

    round 2: 16 endpoints differ
      u_core.u_context.wb_data[112]$_DFF_PN0_/D
      u_core.u_parking.g_record[0].generation[3]$_DFF_PN0_/D
    patch: no rewiring point found

The two syntheses number some registers whose outputs keep a name in a
different order (the translator's ``park_context[112]`` register is
``_165022_`` in A0 and ``_164870_`` in B0), and the patch paired the
registers left over by number, so it compared wrong pairs. aabc4ef pairs
them by the name of their output net first. On run 105's A0 the patch then
proves (0 of 217 points differ) with 5 registers, 19 gates and 2 moved
pins, and the B0 stream was run again from the start at aabc4ef, whose RTL
and flow are b6ae8ec's.

The project's checks of A0:

============================  ==========================================
Check                         Result
============================  ==========================================
``make check-floorplan``      PASS, 52.63% at the floorplan, 52.72% after global placement
``make check-clocks``         FAIL, a ``core_clk`` register 0.390 ns from the mean at the slow corner (limit 0.30); every SRAM clock pin inside its window at both corners (run 98: 15 of 16 outside)
``make check-channels``       FAIL, tag channel 11 tracks over on Metal3 and 20 on Metal5, its west mouth 1 on Metal5
``make check-xprop``          PASS
``make check-rdc``            PASS
``make check-scan``           PASS, all eight chains shift on the final netlist
``make handoff``              every view written; the model check finds 34 figures at the slow corner and 32 at the fast corner outside its 10 ps margin, as in run 98
============================  ==========================================

Sign-off of A0
--------------

``signoff run signoff/rxdma.toml`` (eight cores) passes design, size,
structure, equiv, crossings, lvs, placement, parasitics, corners, routing,
bench, grid, power, macros, gatesim (24 of 24 runs), exceptions,
constrained, sdc, ir, drc and goals. It misses::

    OPEN  slack   fail setup/func/slow_1p08V_125C: -0.75094 ns (at least 0),
                  u_core.u_sgl_cache.c5_valid$_DFF_PN0_/Q to u_core.u_sgl_cache.park_line_equal_q[1]$_DFF_P_/D;
                  100 of 29916 endpoints miss, by 26.64 ns in all
                  fail hold/func/fast_1p32V_m40C: -0.000983 ns, tag_write_data[19] to tag_ram1 A_DIN[19]; 1 of 29849 endpoints
    OPEN  electrical  slew 72 pins over at the slow corner (wire6073/A 3.654 ns), capacitance 5 pins
                  (tag_write_data[22] Q 557.7 fF), fanout 9 clock buffer outputs
    OPEN  clocks  fail slew/func/typ_1p20V_25C: 1258 ps (at most 150); 28 of 14260 pins over
    FAIL  antenna fail nets: 1 nets break an antenna rule: clknet_leaf_6_pcie_clk on Metal2 (ratio 212.47, at most 200.00)
    FAIL  rtl     fail registers: 2271 of 14282 registers' next states differ from the RTL
    OPEN  mutants, coverage  no baseline, because the turn rate bench's late_both runs fail

The five worst setup paths are four from ``c5_valid`` into the SGL cache's
parking line compare and one from the translator's ``last_context[44]``
into ``ahead_place[0]``; the report holds no more. The rtl check leaves 743
registers unpaired between the RTL and the final netlist (the crossing
FIFOs' request entries, the SGL cache's write data and address, the
coalescer's ``quarter_free`` and others), and every register that reads
them then differs. The equiv check of the same netlist against the
synthesized one passes, as do the gate-level runs, and run 98's netlist
passed the rtl check. The syntheses of the gated RTL name some registers
by number, as the B0 patch found; we take this to be the cause, but have
not shown it.

======================  ============================  ============================
Figure                  run 98 (7709303)              run 105 (b6ae8ec)
======================  ============================  ============================
Setup, slow, func       -0.707 ns, 17 endpoints        -0.751 ns, 100 endpoints
Setup TNS               -4.32 ns                       -26.64 ns
Hold, fast              +0.020 ns                      -0.001 ns, 1 endpoint
SRAM clock windows      15 of 16 outside (slow)        all inside (slow and fast)
Register spread, slow   0.369 ns                       0.390 ns
Channel overflow        0                              33 tiles, tag channel
Router violations       0                              0
Power, typical          137.7 mW                       88.2 mW
Logic cells             52,515                         46,630
======================  ============================  ============================

Static IR drop is 0.15% on VDD and 0.18% on VSS. DRC is clean in every
deck.

Revision B0
-----------

The B0 stream at aabc4ef ran ``make b0-eco`` and the B0 checks on run
105's routed A0::

    proof: 1 of 215 points differ (.../patch.tcl.proofs/1/endpoints)
    proof: 0 of 217 points differ (.../patch.tcl.proofs/2/endpoints)
    patch: 5 registers, 19 gates, 2 pins moved
    ECO B0: 31 cells added, 1 A0 nets removed with no load left, 62 filler cells removed under the new cells, 46 nets routed with A0's wires held, 1 markers in the block
    PASS  eco_cells 31 cells changed (31 added, 0 moved, 0 reoriented, 0 resized, 0 removed), limit 150

``b0-check-clock`` puts the five new flops on the arbiter's A0 leaf, 0.190
to 0.195 ns from the mean at the slow corner and 0.055 to 0.059 ns at
the fast corner (limit 0.30), and ``check-scan`` shifts
them in chain 4; ``b0-check-frozen`` finds the macros, tree, grid and pins
unchanged, and each fault target fails as it must. The B0 sign-off
(``signoff run signoff/rxdma_b0.toml``) passes design, size, structure,
placement, crossings, frozen, parasitics, corners, lvs, equiv, bench,
grid, exceptions, constrained, sdc, power, macros, routing, gatesim (24 of
24) and ir and drc. It misses as A0 does: setup -0.747 ns on 102 of
29,926 endpoints (TNS -26.69 ns), hold -0.001 ns on one endpoint, the
electrical limits (10 fanout pins against A0's 9), the typical clock
slew, the same antenna net and the rtl check, and mutants and coverage
take no baseline. The router marker that the ECO's log counts is not a
violation in the sign-off's routing check.

Trials 106 and 107: two more forms of the queue head's walk
-----------------------------------------------------------

While run 105 ran, we tried the registered walk of 54f29b3 again on the
present RTL with two other forms of its cover tests, on branch commits
that are not in the RTL. Both keep late_both_16 at 518 cycles and
late_both_12 at 522. Synthesis, floorplan and placement at four threads
beside run 105:

=====  =======  ==================================  =========  ========
Run    Commit   Cover test                          WNS (ns)   TNS (ns)
=====  =======  ==================================  =========  ========
105    b6ae8ec  no walk                             -0.093     -0.450
106    ad8dc09  offset - start against the length   -0.190     -0.664
107    200cb68  sign of offset - start - length     -0.687     -5.160
=====  =======  ==================================  =========  ========

In run 106 the worst path runs from ``first_end`` through the subtraction
and the compare into ``active_passed``, and the length from the SGL cache
is no longer on it. In run 107 the cover tests leave the top of the report
and the frame choice fails elsewhere, from ``park_offset`` into
``remaining_small`` (the replay side of the same choice), as in run 103.
The walk's extra terms in the choice cost 0.1 to 0.6 ns wherever the
synthesis puts them, so neither form goes in.

late_both_12 also does not reach 518 cycles with the walk. A trace of
``fc_rx_ready`` on run 107's RTL shows four stall cycles, all where the walk
passes from the third line to the fourth: one after 14 payload beats of X (offset 148, the
first entry of its fourth line), and in Y two after 12 payload beats
(offset 132, the last entry of its third line) and one after 14. Over
16-byte entries there is none. Their cause is not found yet.

Trials 108 and 109: the tree below the clock gates
--------------------------------------------------

The tree builder takes the 238 clock gates as macro sinks of the root
trees and builds a tree of its own below each gate. On run 105's placement
it clustered the gates four to a driver within 1,569 um, so gates far apart
share a driver::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.

We built the tree again from run 105's placement at two threads:

=====  =============================================================  =========  ========
Run    Tree options added                                             WNS (ns)   TNS (ns)
=====  =============================================================  =========  ========
105    none                                                           -0.430     -6.499
108    ``-balance_levels``                                            -0.430     -6.499
109    ``-macro_clustering_size 2 -macro_clustering_max_diameter 150``  -0.474     -2.139
=====  =============================================================  =========  ========

The tool reports ``-balance_levels`` as obsolete (CTS-0132) and builds run
105's tree. Smaller gate clusters cut the total by two thirds, and the
worst path stays the translator's path from ``park_token`` into
``remaining_one_q``, which is long logic rather than skew. These settings
are not in the flow yet: the next layout should judge them at the tree and
the global route, together with the tag channel's overflow.

Not done: an ECO on the routed A0 for the last setup and hold violations,
the global route's overflow in the tag channel, the rtl check's pairing,
and a layout with the gate clusters of trial 109.
