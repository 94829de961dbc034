Trial 59: the current RTL and the frozen outline, to the clock tree
===================================================================

Trial 59 ran the flow from synthesis to the clock tree on a checkout of
199a9a5 at six threads: the registered park request (84c6008), the
intake's window registers loaded from the count and the pop (9a16ed3), and
the frozen outline given to the floorplan step (3d3e762).

The floorplan came out at the frozen die, 2,609.87 x 1,869.17 um, with the
core at (10.08, 11.34) to (2,599.68, 1,855.98) um, and the floorplan check
on the same commit's CI run read ``PASS  utilization 52.63%``.

=====================================  ===========  ===========  ===========
Slow corner, estimate                  Run 57       Trial 58     Trial 59
=====================================  ===========  ===========  ===========
Placement, worst                       -0.319 ns    -0.893 ns    -0.861 ns
Placement, TNS                         -3.6 ns      -13.0 ns     -4.5 ns
Tag compare to bank address, placed    -0.319 ns    -0.002 ns    +0.013 ns
Tree, worst                            -0.739 ns    -1.206 ns    -1.612 ns
Tree, TNS                              -119.0 ns    -37.5 ns     -115.3 ns
Hold buffers from the tree             1,401        1,006        930
=====================================  ===========  ===========  ===========

No path from ``fc_rx_valid`` is among the worst at either stage; the
intake's worst after the tree is ``first_flags[3]`` into the translator's
state (-0.728 ns). The worst paths after the tree are SRAM reads::

    -1.612 u_core.tag_ram1.macro -> u_core.u_sgl_cache.c5_way
    -1.519 u_coalescer.input_word[0] -> u_coalescer.descriptor[10]
    -1.517 u_core.tag_ram1.macro -> u_core.u_sgl_cache.c5_hit
    -1.427 u_core.tag_ram1.macro -> u_core.u_sgl_cache.duplicate_way[1]

They follow from the SRAM clock branch. ``make check-clocks`` on the tree
fails on five SRAM leads and on one register::

    FAIL  register_spread (core_clk)         0.306 ns from the mean of 3.108, limit 0.30
    FAIL  sram_early u_core.sgl_bank2.macro/A_CLK 0.652 ns, limit 0.70 to 0.90
    FAIL  sram_early u_core.tag_ram1.macro/A_CLK 0.647 ns, limit 0.70 to 0.90
    FAIL  sram_early wr_ram0.macro/A_CLK     0.689 ns, limit 0.70 to 0.90
    FAIL  sram_early wr_ram1.macro/A_CLK     0.685 ns, limit 0.70 to 0.90

The branch script's own lines for the same two macros read::

    SRAM clock u_core.tag_ram1.macro: -0.054 from its target after the buffers and gates, tried again
    SRAM clock u_core.tag_ram1.macro/A_CLK: arrival 2.583, target 2.517, 0.733 before the register mean, slew 0.242 on delaynet_3_core_clk

so the script saw 0.733 ns of lead and the check, after the tree's repairs,
0.647 ns. ``sgl_bank2`` and ``tag_ram1`` share one delay net with 0.24 ns of
slew. Run 57's tree missed on two other macros (``park_bank0``,
``wr_ram0`` B_CLK). The branch script's retry does not reach its target
from every placement, and what moves the lead after the script was not
found. This is the next fault to fix at the tree.

What was not checked
--------------------

Trial 59 stopped at the tree by intent; no global route, detailed route or
sign-off was run on it.
