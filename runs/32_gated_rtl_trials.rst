Runs 102 to 104: clock gates, quarter regions and the queue head's walk
=======================================================================

The write buffer in quarter and half regions added about 39,000 um2 of cells
to an RTL that already started at 54.4% in the frozen outline, so we put the
register groups that load on one enable behind clock gates and made the
crossing FIFOs' read select smaller. These trials check what that does to the
starting utilization, and whether placement and the tree still come out where
run 99's did.

Starting utilization
--------------------

``make floorplan`` gives the design area (cells and the 1,225,317 um2 of
SRAMs) over the core of 4,776,550 um2; the last line is the utilization line
of ``make check-floorplan``, whose second stage needs a placement and was not
run on these floorplan-only builds::

    e1e7acf  quarter regions, gates in the core units              2596720 um2  54.36%
    a78a0c2  + gates in the coalescer and writer (run 102)         2573612 um2  53.88%
    d34b46c  + region review mends, queue head walk                2588312 um2  54.19%
    d34b46c  same RTL, ABC's area script (f96064a)                 2591872 um2  54.26%
    33a5e26  + gates in the translator, port-loaded groups (run 103) 2534396 um2  53.06%
    a399318  + one-hot read select of the crossing FIFOs, half wait rule
             PASS  utilization  52.88% (cells 1300780 um2, SRAMs 1225317 um2)

ABC's area script gives a slightly larger netlist than the delay script once
the flow has removed ABC's buffers, so the synthesis settings stay as they are.
Setting ``ABC_CLOCK_PERIOD_IN_PS`` changes nothing, because the flow's delay
script has no delay target in it. The clock gates cut about 119,000 um2
in all, in steps of 41,200, 23,800 and 53,900 um2 (the kit has no enable
flip-flop, so each loaded register had a multiplexer in front of it), and
the read select another 11,800 um2. Taking the queue head's walk out again
(below) leaves 3704dd6 at::

    PASS  utilization  52.63% (cells 1288632 um2, SRAMs 1225317 um2)

with 48,258 standard cells, 14,260 registers and 238 clock gates. The floorplan netlist
of 33a5e26 still had 1,766 ``mux4_1`` cells (67,300 um2), most of them in the
crossing FIFOs' read trees, against 765 after 9daee12.

Run 102 (a78a0c2)
-----------------

Every unit but the translator gated, no queue head walk. Eight threads, beside
four bench jobs.

============  =========  ==========  ===========  ==========
Stage         WNS (ns)   TNS (ns)    hold slow    hold fast
============  =========  ==========  ===========  ==========
placement     -0.063     -0.508      0.102        0.093
tree          -0.394     -8.086      0.132        0.030
============  =========  ==========  ===========  ==========

Run 99 had -0.086 and -0.273 ns at the same stages. The worst path after the
tree is ``u_translator.state[3]`` into ``saved_place[0]``, 7.2 ns of logic,
with the capture clock 0.286 ns earlier than the launch clock (3.232 against
2.946 ns of insertion delay)::

    -0.394 u_core.u_translator.state[3] -> u_core.u_translator.saved_place[0]
    -0.299 u_coalescer.hit[7] -> u_coalescer.descriptor_window[5]
    -0.266 u_core.u_translator.state[0] -> u_core.u_translator.saved_exchange[6]

No path ends on a clock gate's enable in either report. The tree took 44.5
minutes.

Run 103 (33a5e26)
-----------------

With the translator gated and the queue head's walk over its lead reads
(6d85649, 2d4ee32), placement ends far off::

    corner slow setup_ws -4.517 hold_ws 0.101
    tns_slow -547.221
    -4.517 u_core.u_translator.candidate[64] -> u_core.u_translator.active_passed
    -4.220 u_core.u_translator.park_context[66] -> u_core.u_translator.remaining_small
    -4.120 u_core.u_translator.candidate[64] -> u_core.u_translator.step_start[31]

The worst path has about 55 levels: the choice of the next frame, the queue
head's 33-bit end and its compare, the choice multiplexer, then the chosen
frame's own end, compare and remaining-byte logic. The run was stopped in
the tree.

Run 104 (534ddd4, diagnostic)
-----------------------------

The same RTL with ``head_follow`` and ``chosen_passed`` tied to zero in an
uncommitted copy, which takes out both parts of the walk. Placement:
-0.076 ns, TNS -0.594 ns, hold 0.102 and 0.094 ns, no path on a gate's
enable. The walk is therefore the whole cause of run 103's figures, and the
clock gates of the translator cost nothing visible at placement.

The tree of run 104 ends worse than run 102's::

    corner slow setup_ws -0.575 hold_ws 0.073 setup_tns -21.636
    corner fast setup_ws 2.443 hold_ws 0.029
    -0.575 u_coalescer.input_word[0] -> u_coalescer.descriptor_second_quarter[1]
    -0.473 u_core.u_translator.park_offset[1] -> u_core.u_translator.active_error_end
    -0.463 u_core.u_translator.active_entry[67] -> u_core.u_translator.remaining_small

On the worst path both registers sit behind clock gates, and their leaves
are 0.29 ns apart (3.407 ns of insertion delay at the launch, 3.117 ns at
the capture); the descriptor register's data pin also sees a 0.854 ns slew,
which costs 0.54 ns of setup time. No path ends on a gate's enable. With 238
gates, the balance of the sub-trees below them is now the tree's main
problem, ahead of the SRAM branches.

What follows
------------

A second form of the walk keeps the queue head's entry end and cover test in
registers, built beside the frame choice rather than behind it (54f29b3).
It keeps late_both_16 at 518 cycles and passes every bench and proof, but
its placement, at one thread beside other work, still ends at -0.634 ns
(TNS -6.739 ns), from the SGL cache's entry select through the 33-bit end
sum and the cover compare into ``active_passed``. Neither form is in the
RTL: the translator is as it was before the walk, with its clock gates
(cfdf3ba), and late_both_16 (523 cycles for 518 beats) and late_both_12
(525) are listed misses. The next form to try computes the cover test as
one three-operand difference beside the end sum.

Not done: the global and detailed route of any of these trials, and a
tree built with the gated sub-trees balanced on purpose.
