Runs 65 to 69: the functional fixes, the tag RAM lead and the global route's buffer series
======================================================================================

The machine had been replaced, so no database of run 61 was left. Run 65
started a clean checkout of 4ed323f and was stopped in the tree once trial
66 and run 67 covered what it would have shown. Everything below was run
with eight threads, trial 66 with six.

The tag RAMs lead further
-------------------------

In run 61 the tag compare to the SGL bank address read -1.40 ns after the
global route, with the tag RAM clocks 0.37 ns after the bank clocks. Trial
64 had aimed the tag RAMs at 0.86 ns and the banks at 0.74 ns, which gained
0.6 ns but broke the fast-corner window of two banks and moved
``sgl_bank2``, which hung on the tag RAMs' tree net. Commit e68f38e gives
the tag RAMs an early branch of 1.0 ns at the slow corner, as their own
latency at placement and as the branch script's target, keeps the other
SRAMs at 0.8 ns, and never hangs a tag RAM and another SRAM on one tree
net. ``make check-clocks`` holds the tag RAMs to 0.90 to 1.10 ns slow and
0.30 to 0.60 ns fast. Trial 66 ran it on run 65's placement of 4ed323f::

    sram u_core.tag_ram0.macro/A_CLK clock core_clk corner slow arrival 1.992 early 0.979
    sram u_core.sgl_bank0.macro/A_CLK clock core_clk corner slow arrival 2.106 early 0.866
    sram u_core.tag_ram0.macro/A_CLK clock core_clk corner fast arrival 1.016 early 0.421

====================  ===================  ===================
Stage                 Run 61 (c68e4a0)     Trial 66 (4ed323f)
====================  ===================  ===================
Placement             -0.186 ns            +0.002 ns
Tree                  -0.749 ns, -22.9     -0.400 ns, -7.9
Global route          -1.275 ns, -26.1     -0.594 ns, -9.4
Hold buffers          1,387                727
Tag channel overflow  44                   30
====================  ===================  ===================

Run 67: the changed RTL
-----------------------

Run 67 took the RTL with the functional fixes of 563cbd5 to 35764b1 and the
read ahead of 6077d7a (before 2045d83 and 138cb49, which change a counter
term and the source of one register) through the global route. Placement
read -0.076 ns and the tree -0.423 ns (TNS -43.7). No channel overflows.
The global route's estimate read -3.127 ns before the stage's repair, which
took it to -0.496 ns, and the hold repair and legalization after it left
-0.850 ns (TNS -42.4, 269 endpoints)::

    u_coalescer.g_slot[4].last[2]$_DFF_P_/D       -0.85 (VIOLATED)
    u_core.u_translator.active_host[40]$_DFFE_PN0P_/D  -0.69 (VIOLATED)
    u_core.u_intake.first_data[35]$_DFFE_PP_/D     -0.54 (VIOLATED)

The two worst paths each run through a series of about 50 single-load
``buf_1`` rebuffer cells (``rebuffer28918`` to ``rebuffer29006`` on the
first), which the stage's setup repair strings as the placement and tree
repairs do. The flow takes such series out after those two repairs but
not after the global route's.

Trial 68: a region for the request FIFO
----------------------------------------

In trial 66 the tag channel held 108 flops of the request FIFO and 34 of
the completion FIFO, beside 520 tie cells of the tag RAMs' constant pins,
and was 69% cells. Trial 68 held the request FIFO to a region at the
channel's east mouth. Detailed placement failed its region check each time:
as a fence over the east strip 19 pin buffers found no place, as a fence of
150 by 250 um 12 cells stayed outside, and as a guide of 200 by 350 um 3
did (``DPL-0008``, ``DPL-0033``). Run 67 had no overflow without it, so the
region is not in the flow.

Trial 69: series taken out after the global route
-------------------------------------------------

Trial 69 ran run 67's global route again with the series of four or more
rebuffer cells taken out after the stage's repairs, and only the touched
nets routed again::

    grt_repair: before, 63 slew and 1 capacitance violations, worst setup -0.850 ns
    grt_repair: rebuffer cells in chains of four or more: 185
    grt_repair: after the chains, worst setup -3.411 ns, worst hold -0.000 ns
    grt_repair: after antennas, worst setup -2.811 ns

The change is not taken. The series themselves are short in space (run
67's worst one, ``rebuffer28918`` to ``rebuffer29006``, lies within 40 um at
about (1,700, 470) um, and the translator's within 15 um), so they are not
repeaters on long wires. Once they are gone, the same two classes of path lead
on the final estimate (translator ``active_host[63]`` -2.81 ns, coalescer
``descriptor[19]`` -2.74 ns), so the series did carry those paths, and
why a local series helps them was not read in this session.

Not checked
-----------

No run of this record was routed in detail, extracted or signed off. The
sign-off figures in the README and the pending list are still run 61's, on
the RTL of c68e4a0. The scratch figures of the read ahead for 8-byte
entries come from a bench that is not kept.
