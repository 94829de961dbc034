Run 84 to sign-off, the timing restructures of trials 87 and 88, and run 89
===========================================================================

Run 84 is ``make signoff`` on a clean checkout of cab0f68, the function of
the present RTL (read-ahead window, lead reads, coalescer eviction and the
fixes of the RTL freeze table) before the two timing restructures. It ran
on eight threads. A session stop killed it in its global route, and it
was taken on from the saved tree database with the flow's own make targets
and the rest of ``make signoff``'s steps (finish, own checks, hand-off, A0
sign-off, B0 ECO, B0 checks and sign-off), with the checkout moved to
4d0d0fa before the B0 steps, so that B0 was made by the ECO of 7e3cded.
Nothing that the A0 flow reads changed between the two commits.

Placement, tree and global route
--------------------------------

Starting utilization was 52.72%. Placement read -0.197 ns (TNS -0.8 ns).
After the tree every worst path ran from the translator's
``park_token[52]`` into ``park_context`` and ``active_host``, or from
``fc_rx_valid`` through the flush count into ``reset_drops``::

    corner slow setup_ws -1.069 hold_ws 0.124 setup_tns -147.859

    4  -1.07  u_core.reset_drops
   75  -0.96  u_core.u_translator.park_context
   64  -0.84  u_core.u_translator.active_host
   32  -0.70  u_core.u_translator.active_remaining
   94  -0.65  u_core.u_translator.active_entry

(failing endpoints grouped by register, count and worst slack, from a
probe of the tree database with the placement estimate).

The first global route had no overflow. The post-route script's repairs
left the tag channel over again, and the repair of the first pass took 46
minutes at about -0.87 ns::

    Total   3691224   925727   25.08%   0 / 0 /  0   (first route)
    Total   3691224   946673   25.65%   5 / 3 / 82   (after the repairs)
    grt_repair: after the repairs, 212 slew and 2 capacitance violations, worst setup -1.178 ns
    FAIL  channel_overflow tag_ram0/tag_ram1 channel Metal5: overflow 33

Detailed route and antennas
---------------------------

The router converged where run 71's had not, and the antenna rounds ended
with no net over the rule::

    violations by iteration: 61409 24701 23897 1253 204 169 31 24 3 3 3 0
    route_antennas: round 1, 6 nets over the rule after the route
    route_antennas: round 2, 0 nets over the rule after the route
    (4 router violations after the second round's route)

The flow's finish report read setup -0.685 ns (TNS -12.8 ns), hold -0.195
ns, 185 slew and 2 capacitance pins over.

A0 sign-off
-----------

The A0 sign-off failed only where nothing is left to fail: the antenna and
DRC checks pass, and they fail on their pending rows, which are now
removed. What stays open::

    SIGNOFF FAIL rxdma (not signed off): 19 passed; failed: antenna, drc;
      open: coverage, mutants, routing, lvs, slack, clocks, electrical
    fail setup/func/slow_1p08V_125C: -1.0554 ns, u_core.u_translator.park_token[52]$_DFFE_PN0P_/Q
      to u_core.u_translator.park_context[38]$_DFFE_PN0N_/D; 261 of 27665 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.15875 ns, u_core.u_sgl_cache.g_pair[0].stored[24]$_DFF_P_/Q
      to u_core.u_sgl_cache.bank_write_data[27]$_DFFE_PN0P_/SCD; 62 of 27591 endpoints miss
    fail rules/Short/Metal4: VDD and clknet_2_3_1_core_clk_regs at 1544.640 1342.320 um
    fail slew/func/typ_1p20V_25C: 392.1 ps (at most 150), u_core.u_sgl_cache.g_pair[0].stored[92]$_DFF_P_/CLK

=====================================  ==========================  =============================
Check                                  Trial 81 (run 71's route)   Run 84
=====================================  ==========================  =============================
Setup, func, slow                      -1.584 ns, 422 endpoints    -1.055 ns, 261 endpoints
Setup, shift, slow                     -0.783 ns                   +1.944 ns
Hold, fast                             -0.022 ns                   -0.159 ns, 62 endpoints
Router violations                      920 (230 shorts)            2 (1 short)
DRC markers                            137                         0
LVS                                    54 shorts                   1 short
Antenna nets over the rule             75 (rounds skipped)         0
Typical clock slew                     507.1 ps on 5 pins          392.1 ps on 13 pins
IR drop                                0.176%                      0.200%
=====================================  ==========================  =============================

The translator path that leads setup is the one that trials 87 and 88
take apart below. The hold misses sit on the scan inputs of the SGL
cache's bank write data, fed from the line buffer beside it, at the fast
corner only, and the flow's own finish report had read -0.195 ns on
hold. The worst slew pins are the SGL banks' data inputs (1.085 ns against
0.595 at the slow corner). The one short is a clock net of the tag
channel on Metal4 beside a VDD strap. ``make check-clocks`` on the final
database finds a ``core_clk`` register 0.447 ns from the mean, ``tag_ram0``
0.878 ns ahead (window 0.90 to 1.10) and both two-clock RAMs' port B
0.67 ns ahead (window 0.70 to 0.90).

B0 on run 84's A0
-----------------

``make b0-eco`` with the patch of 7e3cded (trial 86) took 25 minutes on
run 84's final database::

    patch: 5 registers, 22 gates, 2 pins moved
    proof: 0 of 264 points differ
    ECO B0: 36 cells added, 1 A0 nets removed with no load left, 68 filler
      cells removed under the new cells, 51 nets routed with A0's wires held, 4 markers in the block
    PASS  eco_cells 36 cells changed (36 added, 0 moved, 0 reoriented, 0 resized, 0 removed), limit 150

B0's cell, clock-leaf, frozen and scan checks pass, and so do the
sign-off's frozen, equivalence, bench and gate-level checks. Setup reads
-1.054 ns on 267 endpoints against A0's -1.055 ns on 261, and hold -0.160
ns on 66 against 62, so the ECO costs A0's paths nearly nothing. The held
route left one short of its own::

    fail shorts: 2 shorts: net3625 to u_core.u_sgl_cache.u_arbiter.wait_count[3]
      on Metal2 at 1122.240 1244.880 um, VDD to clknet_2_3_1_core_clk_regs on Metal4

DRC and antennas pass on B0 too, and the sign-off reads::

    SIGNOFF FAIL rxdma_b0 (not signed off): 20 passed; failed: antenna, drc;
      open: coverage, mutants, routing, lvs, slack, clocks, electrical

where antenna and DRC fail only on their stale pending rows, which are
removed.

Timing restructures (trials 87 and 88)
--------------------------------------

Both tree paths were taken apart without a change of function. The flush's
first cycle now loads the reset drop count from registered terms only, and
the frame whose first beat is on the input is applied a cycle later, so
that ``event_drop_reset`` is asserted in the same cycles as before
(fd16657). The translator's emit and step decisions are made per payload
source with copies of the replay flag (2c50256, f448816), and the host
address and bytes left load under an enable of their own, without the
entry step in series (b517877). ``make proof-timing-equiv`` proves the
translator equal to 18e2e80's and the core equal to 05ed6d6's by
k-induction, and its fault target sees each of four seeded faults fail
them. Every bench run gives the figures it gave before.

Synthesis, placement and tree, three threads, same flow:

=========================  ==================  ===================
RTL                        Placement           Tree
=========================  ==================  ===================
cab0f68 (run 84)           -0.197, TNS -0.8    -1.069, TNS -147.9
fd16657 (trial 87)         -0.053, TNS -0.4    -0.303, TNS -1.5
b517877 (trial 88)         -0.066, TNS -0.2    -0.315, TNS -2.3
=========================  ==================  ===================

``reset_drops`` left the failing endpoints, and of the translator only
``remaining_small_q`` (-0.047 ns) stayed in trial 88. The worst paths are
now the tag compare from ``tag_ram1`` into ``c5_hit``, ``c5_way`` and the
SGL bank addresses (-0.315 to -0.087 ns) and the coalescer's
``descriptor`` (-0.077 ns). The tag path's placement slack moved from
+0.287 to +0.045 ns between trials 87 and 88, though neither unit
changed, so part of the difference between the two is placement.

Run 89
------

Run 89 is ``make signoff`` on a clean checkout of 7fe9a59, the present
RTL. Its placement and tree equal trial 88's to the picosecond (-0.066 and
-0.315 ns), at eight threads against three. Its global route's first
repair began at -2.163 ns (``word_address[60]``) and was at -0.868 ns on
``c5_way`` with 25 failing endpoints (TNS -8.5 ns) at the end of that repair,
against run 84's 941. The post-route script then took 39 rebuffer cells
out and routed again from scratch, and that route came out congested where
run 84's had not::

    Total   3691224   930331   25.20%    1 / 0 /    1   (first route)
    Total   3691224   951183   25.77%    5 / 4 /  852   (routed again, -0.923 ns)
    Total   3691224   968262   26.23%   11 / 9 / 2098   (after the repairs, -0.972 ns)
    grt_repair: after the repairs, 373 slew and 25 capacitance violations, worst setup -0.972 ns
    grt_repair: after antennas, worst setup -2.474 ns
    FAIL  channel_overflow tag_ram0/tag_ram1 channel Metal5: overflow 93
    FAIL  channel_overflow tag_ram0/tag_ram1 west_mouth Metal5: overflow 24

Run 84 had gone from 0 to 22 and 82 over on the same script. The tag
channel is again the place, as in run 71, and the route after the antenna
diodes reads 1.5 ns worse than before them, which points at detours round
the full channel. Run 89 was in its detailed route when this record was
written; a route from this global route is not expected to converge.

What was not checked
--------------------

Run 84's A0 and B0 are of the RTL before the timing restructures, so
neither is the layout that is to be signed off. Run 89 had not reached the
detailed route. The paths of trials 87 and 88 were read from the
flow's reports, which list 20 paths, so the failing-endpoint counts of the
trials are partial. The ECO's Metal2 short was not traced to its cause in
the held route.
