Trial 58: the parking unit's line request registered in the SGL cache
======================================================================

Run 57's global route (record 21) was led by the parking unit's line
request. The request register sits in the west wing beside the parking
banks, and in one cycle its 58-bit line went through the SGL cache's eight
table compares in the east wing, about 1.3 mm away, to the accept and tag,
and back west to the reload of the request register and the record's tag.
The same line also went straight into the allocated table entry.

Change
------

84c6008 registers the request and its line in the SGL cache and compares
the line with the table a cycle ahead, against the entry lines as they will
be after that cycle's allocation, as the cache already did for the cycle-5
line. A request is served from its second cycle on. The parking unit keeps
its line while a request waits, and an RTL assertion checks it. The
protocol between the units does not change, a parked fetch takes one cycle
more, and the cache has 67 more flip-flops.

On the cache alone (Yosys with ABC, slow Liberty, no wires) the line no
longer reaches the accept, the tag or the table entries without a register:

=====================================================  ==========  ==========
Path from ``park_fetch_line``                          Before      After
=====================================================  ==========  ==========
to any register                                        13 cells    9 cells
to ``entry_line``                                      11 cells    no path
to ``park_fetch_accept`` and ``park_fetch_tag``        12 cells    no path
=====================================================  ==========  ==========

The new proof ``park_fetch`` (``make proofs``) shows that no two mergeable
table entries hold one line, that an accepted request merges with a live
entry of its line or allocates a free one while no live entry holds it,
and that the accepted tag names an entry holding the line. It fails on its
two seeded faults. The SGL cache no longer equals 6602fbc, so ``make
proof-units-equiv`` now covers the intake only. The mutation check on
84c6008 passed (bench 16 of 16, 26 of 30 and 16 of 20 caught), with one new
survivor, 107, in the translator, which the check had set aside by its own
rule before and could not decide this time.

Trial
-----

Trial 58 ran the flow from synthesis to the global route on a checkout of
84c6008 at six threads, with the antenna repair of 7e45d54. Its placement
and tree differ from run 57's, as any change of the netlist makes them, so
the comparison is of the path class and the totals:

=====================================  ===========  ===========
Slow corner, estimate                  Run 57       Trial 58
=====================================  ===========  ===========
Placement, worst                       -0.319 ns    -0.893 ns
Tree, worst                            -0.739 ns    -1.206 ns
Tree, TNS                              -119.0 ns    -37.5 ns
Global route before repair, worst      -2.466 ns    -1.929 ns
Global route before repair, TNS        -442.3 ns    -242.8 ns
Violating endpoints                    2,139        1,454
Global route after its timing repair   -1.375 ns    -1.535 ns
TNS after that repair                  -252.3 ns    -82.9 ns
Violating endpoints after it           1,982        491
Stage report (hold included)           -1.66 ns     -1.60 ns
=====================================  ===========  ===========

No parking or fetch table path is among the worst of trial 58's global
route. The worst there is inside the translator: ``park_offset[4]`` to
``park_offset[27]``, the 29-bit increment of the offset's upper bits, which
synthesis built as a ripple chain of 23 NOR2 and inverter pairs (about 4.3
ns). Run 57's placement did not put it at the top, so it is a placement
variation of a path that has little margin anywhere. The flow maps with
``ABC_AREA = 1``, which favours such chains; this was not changed.

The project's second repair after the stage then stopped the trial::

    [INFO RSZ-0094] Found 623 endpoints with setup violations.
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (151, 137) usage=65535 limit=2800

Together with run 57's -3.851 ns after the same repair, this took the
second repair out of the flow (89ee5cf). Trial 58b continues from trial
58's tree with the antenna repair alone.

Trial 58b
---------

Trial 58b ran the global route again from trial 58's tree with the stage's
own repairs and then only the diode antenna repair (89ee5cf), at eight
threads. The stage ended without a stop::

    grt_repair: before, 7 slew and 8 capacitance violations, worst setup -1.602 ns
    [INFO GRT-0015] Inserted 532 diodes.
    [INFO GRT-0012] Found 17 antenna violations.
    [INFO GRT-0015] Inserted 58 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    grt_repair: after antennas, worst setup -1.618 ns

``make check-channels`` on its database: ``no overflow in 7 channels and
their mouths``. Its detailed route started with 70,087 violations after
the first pass and 37,058 after the second, and had not ended when this
record was written, so nothing after the global route is measured.

What was not checked
--------------------

Trials 58 and 58b were not extracted or signed off, and used the
outline sized from utilization (a die larger than the frozen one), so its
figures are estimates on a slightly larger core.
