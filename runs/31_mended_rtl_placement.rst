Runs 99 to 101: the hit-rate mends in the frozen outline
========================================================

The hit-rate mends from 512ffd3 on add storage: three payload FIFO places,
the write buffer in 32 half regions with a 32-place descriptor FIFO of
34-bit entries, and a few gates in the translator. Before laying the block
out again we wanted to know what they cost in the frozen outline, and
whether the placement and the tree still come out where run 98's did.

Starting utilization
--------------------

``make floorplan`` and ``make check-floorplan`` at the floorplan stage read
the cell area as the core was sized, with the ABC buffers removed, every
flop a scan flop and one tie cell for eight tied pins::

    run 98 (41ea31e)   PASS  utilization  52.87% (cells 1300246 um2, SRAMs 1225317 um2)
    91c1069            FAIL  utilization  54.37% (cells 1371975 um2, SRAMs 1225317 um2)
    run 100 (c6c975c)  FAIL  utilization  54.36% (cells 1371568 um2, SRAMs 1225317 um2)
    run 101 (1f1ddf0)  FAIL  utilization  54.41% (cells 1373965 um2, SRAMs 1225317 um2)

The mends add about 73,700 um2 of cells. Syntheses of the RTL before and after
each mend put about 13,500 um2 of it in the payload FIFO and about 58,000 um2 in the
write path, where the descriptor FIFO grew from 8 places of 75 bits to 32
places of 34 bits (488 flip-flops more) and the coalescer's half-region
bookkeeping took 126 more. The outline stays frozen and no function is
taken out, so the figure is a miss against the 52% target and is listed as
``floorplan_utilization`` in ``signoff/pending``. ``make check-floorplan``
reports a listed figure as open and fails on any higher one.

Run 99
------

Run 99 is the flow from synthesis through the global route on bc0d609 (every
mend but the lead-read and window changes of 1f9c260 and f04f740, which add
a few gates), at eight threads beside other work, so its times are long.
An earlier attempt on 91c1069 was stopped after placement, because a merge
into the tree it read changed the RTL under it; its placement figures are
in the table too.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 98 (41ea31e)
     - 91c1069
     - Run 99 (bc0d609)
   * - Placement, slow setup
     - -0.036 ns, TNS -0.346 ns
     - -0.059 ns, TNS -0.448 ns
     - -0.086 ns, TNS -0.168 ns
   * - Tree, slow setup
     - -0.317 ns, TNS -1.517 ns
     -
     - -0.273 ns, TNS -1.313 ns
   * - Tree, fast hold
     - 0.030 ns
     -
     - 0.030 ns
   * - Cell area after the tree
     - 2,932,591 um2
     -
     - 2,999,670 um2

The worst path after the tree ends in the PCIe reader's ``stale`` register,
not in the tag compare.

The global route of run 99 had no overflow after its first route, after
the timing repairs and after the antenna repair, as in run 98, and ``make
check-channels`` found none in the seven macro channels and their mouths::

    channel_overflow: no overflow in 7 channels and their mouths Its repair
stage read as below (the lines of ``grt_repair.tcl``), and the global-route
report at the end of the stage gave a worst slack of -0.27 ns and a TNS of
-2.58 ns, against -0.48 and -4.70 ns in run 98::

    run 98  grt_repair: routed again, worst setup -0.433 ns
    run 98  grt_repair: after the repairs, 101 slew and 2 capacitance violations, worst setup -0.592 ns
    run 98  grt_repair: after antennas, worst setup -0.611 ns
    run 99  grt_repair: routed again, worst setup -0.396 ns
    run 99  grt_repair: after the repairs, 126 slew and 1 capacitance violations, worst setup -1.018 ns
    run 99  grt_repair: after antennas, worst setup -1.177 ns
    run 99  grt_repair: routed again after the antenna repair, worst setup -0.410 ns, 78 nets over the antenna rule

The repairs of run 99 read 0.4 ns worse in the middle of the stage than run
98's and came back by the end of it. Which path that was has not been
looked at.

What was not run
----------------

Run 99 was not routed in detail, and nothing of it was signed off. The
layout of the mended RTL and both sign-offs are the next ``make signoff``.
