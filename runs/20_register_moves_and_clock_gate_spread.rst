Run 54 and trials 55 and 56: register moves, clock gates and SRAM clock reach
============================================================================

Record 19 left four register faults on the worst routed paths of run 48 and
two tree faults (slot clock gates crowded at the coalescer, SRAM clock pins
reached late through the macro channels). This record covers the RTL changes
made for the first, the tree changes made for the second, and the runs that
judged them. The logs of run 54 and trials 55 and 56 were on a machine that
has since been replaced, so the figures below are the ones kept in the run
table.

Run 54
------

Run 54 was ``make signoff`` on a clean checkout of 6602fbc at eight
threads. Its tree read -1.590 ns on ``queue_count`` to ``active_pinned``
inside the translator, through 13 cells, and put in 891 hold buffers (2,049
in run 48, 1,385 in trial 51). That path is the third of record 19's
register faults, so the run was stopped at the global route, and the RTL
changes below went in first.

RTL changes
-----------

Each change moves logic out of a path that crosses the core or runs deep
through selection logic. Each one has a k-induction proof that the changed
unit equals the unit before it in every output and register, and each
proof fails on a seeded difference.

=============================================  ==========  ==========  =====================================
Path (record 19)                               Depth       Depth       Change
                                               before      after
=============================================  ==========  ==========  =====================================
``flush_translator`` to ``active_context``     9 cells     4 cells     flush left to the registers' own
                                                                       flush branches
``queue_count`` to ``active_pinned``           8 cells     no path     ``queue_empty`` register, usable and
                                                                       stale decided per candidate
``read_pointer`` to ``word_beats``             7 cells     3 cells     two oldest intake entries held in
                                                                       registers with their data
SGL cache fetch table to ``fetch_line``        9 cells     4 cells     one-hot pick register a cycle ahead
=============================================  ==========  ==========  =====================================

Depths are from the unplaced units (Yosys with ABC, slow Liberty, static
timing without wires). The changes cost 137 flip-flops and 2.7% of core
cell area. The proofs are ``make proof-translator-equiv`` (against
456d5d8) and ``make proof-units-equiv`` (intake and SGL cache against
6602fbc). They need the git history, so CI does not run them.

Clock gates spread after the tree
---------------------------------

The tree tool moves every clock gate to the centre of its sinks. The eight
coalescer slot gates, whose slots interleave, all landed in one 45 x 35 um
window at x 1,770 um, y 645 um with their root buffers, at 92% cell area,
and the router left its Metal2 shorts there in runs 45 and 48. Padding the
gates did not spread them (trial 53). ``flow/rxdma/cts_spread.tcl`` now
runs first in the tree repair and moves gates and root buffers that sit
closer than ``RXDMA_GATE_SPACING`` (25 um) apart onto free sites of a grid
around their first place.

Trial 55 built the tree on run 48's placement with the spread and the
scaled wire values. It moved 63 of the 94 clock gates, and the cell area
in the slot window fell from 76% to 60% as the trial measured it. The tree
read -0.719 ns (trial 53, with padding and no spread: -0.695 ns), and
``make check-clocks`` passed at both corners, where trial 53 had one miss.

SRAM clock reach
----------------

The branch script measured an SRAM clock pin's wire as a straight line from
its driver. The pins sit on the channel side of the macros, so the route
runs round the macro ends, and in run 48 ``sgl_bank0/1`` saw 0.751 ns of
clock slew at the fast corner. ``flow/rxdma/cts_branches.tcl`` now
measures the route length round the channel (out of the driver's side,
along the channel, in at the pin) and gives an SRAM pin more than 600 um
of route from its driver a branch buffer of its own. Its long-leaf check
uses the same length.

Trial 56 is trial 55 with that rule. 13 of the 18 SRAM clock pins got a
buffer. The SRAM leads were 0.72 to 0.87 ns at the slow corner and 0.27 to
0.37 ns at the fast corner, ``make check-clocks`` passed at both corners,
and the tree read -0.402 ns with hold at +0.136 and +0.030 ns, using 1,322
hold buffers.

A clean run of 9c3f978 and the mutation check
--------------------------------------------

``make signoff`` on a clean checkout of 9c3f978, with all of the above,
was cut off in the placement repair, at -0.93 ns, when its
machine stopped, and nothing of it was kept.

The mutation check on 9c3f978 stopped with an error: ``bench does not
build: dut.u_core not found``. The directed bench for held frames named
translator registers to find the cycle it aims at, and the sign-off builds
the extra benches on a flattened design. Those probes are now built only
by ``make -f tb/directed.mk bench-held-drop``. Without them the bench still
fails at the ports on the RTL before the fix and on the seeded fault
(``DROP_FETCH`` is 3, expected 2, and exchange 6 is never written) and
passes on the current RTL. With them it also reports the meeting of the
resume and the failure in core cycle 2,003 or 2,004. On 85028e4 the check
then passed::

    PASS  bench        16 of 16 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 454 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

Its survivors are 24, 27, 30, 100, 104 and 106. Survivors 27 (the SGL
cache's ``any_allocated``) and 104 (the translator's
``candidate_usable``) come from the register moves above and have no test
or proof yet.

What was not checked
--------------------

The tree changes were judged on run 48's placement, not on a placement of
the changed RTL. The antenna repair of the route stage now runs up to three
rounds (``RXDMA_ANTENNA_ROUNDS``), which no run has exercised yet.
