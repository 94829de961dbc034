Run 31: run 29's tree rebuilt with far leaves moved and SRAM branch buffers
==========================================================================

Run 29's tree failed ``make check-clocks`` at the slow corner in two places,
so both were read from its ``4_cts.odb`` before the tree was built again on
the same placement as run 31 (commit 36b8c26, three threads).

The late registers
------------------

The latest ``core_clk`` registers, the through-bus output stage at the south
end of the spine, hang on three leaf buffers whose parent sits 705 to 747 um
away, in the west parking channel, on level-8 buffers that also drive
translator leaves. The level-8 buffers beside them (``clkbuf_8_128`` to
``clkbuf_8_131``, 100 to 200 um away) drive five loads each, so room was
not what the builder lacked. Of 1,093 leaf buffers, 1,078 sit within 300 um
of their parent. The last hop alone costs 0.37 ns::

    2.757  clkbuf_8_42__f_core_clk_regs   (876, 495)
    3.123  clkbuf_leaf_1154_core_clk_regs (1179, 47), 747 um of wire
    3.124  u_throughbus.bus_out[4]/CLK

The path has 15 buffers from the port and wanders west to x = 519 um before
it turns back east. The earliest registers, the SGL cache's gated line
buffers, sit below a clock gate on the gate tree (5 buffers, the gate, then 4
below it) at 2.504 ns, 0.281 ns before the mean. Only the late side broke the
limit.

Leaf buffers more than 400 um from their parent are now moved to the
nearest net that drives leaf buffers and has a free load, and a move stands
only if the leaf's arrival comes nearer the mean. Five leaves moved::

    Leaf clkbuf_leaf_1154_core_clk_regs: 747 um from clknet_8_42__leaf_core_clk_regs,
      moved to clknet_8_130__leaf_core_clk_regs at 158 um, arrival 3.160 to 2.988

The SRAM branch of wr_ram1
--------------------------

``B_CLK`` of both ``wr_ram`` macros is on ``pcie_clk``, and the pins sit at
the south end of the east wing. The ``pcie_clk`` nets that arrive early
enough (0.52 to 0.93 ns at their drivers) lie 0.85 to 1.15 mm away, in the
middle of the east strip, and the nets near the pins are leaves at 1.09 ns
and later. The tree's log shows the result::

    SRAM clock wr_ram0.macro/B_CLK: arrival 0.940, target 1.025, 0.885 before the register mean
    SRAM clock wr_ram1.macro/B_CLK: arrival 1.151, target 1.025, 0.674 before the register mean

Hung by hand on the net that carries ``wr_ram0``, ``wr_ram1`` led by
0.82 ns, but both pins then had 0.364 and 0.369 ns of slew, over the
branch's limit of 0.33 ns. A net at the right arrival farther away gave
0.43 ns. An SRAM pin that misses its target by more than 50 ps after the
trials now gets a buffer in the channel beside it, and the buffer's input
is hung by the same trials on a net that clocks no other SRAM. Both
``B_CLK`` pins got one. A first version also buffered pins that met the
arrival but broke the slew limit (``park_bank2/3`` at 0.38 ns): their
buffers hung on a ``core_clk`` trunk net over 1.2 mm, led by 0.21 ns at the
fast corner and moved ``park_bank0/1`` to 0.65 and 0.68 ns, so only arrival
misses get a buffer.

Result
------

``make check-clocks`` passes every item at both corners.

.. list-table:: Run 29's placement, slow corner unless stated
   :header-rows: 1

   * - Figure
     - Run 29's tree
     - Run 31
   * - ``core_clk`` mean, min, max
     - 2.785, 2.504, 3.124 ns
     - 2.785, 2.504, 2.954 ns
   * - ``core_clk`` registers from the mean
     - 0.338 ns (FAIL)
     - 0.281 ns
   * - ``pcie_clk`` mean, registers from the mean
     - 1.747 ns, 0.166 ns
     - 1.797 ns, 0.177 ns
   * - ``wr_ram0``, ``wr_ram1`` ``B_CLK`` lead
     - 0.852, 0.651 ns (FAIL)
     - 0.797, 0.807 ns
   * - Same, fast corner
     - 0.402, 0.294 ns
     - 0.360, 0.324 ns
   * - Setup WNS, TNS after the tree's repair
     - -0.443 ns, -4.12 ns
     - -0.443 ns, -4.11 ns
   * - Hold, slow and fast
     - +0.182, +0.099 ns
     - +0.182, +0.099 ns
   * - Hold buffers, design area
     - 1,633, 2,865,672 um2
     - 1,683, 2,866,587 um2

The early side now binds, with 19 ps left: the gated line buffers of the SGL
cache at 2.504 ns. The branch buffer of ``wr_ram1`` hangs on the delay net
ahead of the ``pcie_clk`` register tree's root over about 1.1 mm of wire, and
its input sees 0.45 ns of slew. The two buffers' input wires moved the
``pcie_clk`` mean 50 ps later. ``park_bank2/3`` keep 0.38 ns of slew on a net
shared with ``ctx_ram0/1``, as in run 29. Run 31 was not routed.
