Run 02: trial placement, paths before repair
============================================

The second run took the full RTL through detailed placement with the two
fixes of run 01 in the flow: the core sized for the tie cells, and the scan
chains split so that the longest chain is shortest. Its floorplan met every
target::

    Core sized for 50.39% before tie cells, 75515 um2 of tie cells to come
    [INFO IFP-0101] Core BBox: ( 10.080 11.340 ) ( 2575.200 1840.860 ) um
    PASS  utilization            52.08% (cells 1218727 um2, SRAMs 1225317 um2)
    PASS  aspect_ratio           core 2565.1 x 1829.5 um, 1.402:1
    PASS  scan_chains            8 chains: core_clk 1647, ... pcie_clk 1048, pcie_clk 1047

Timing repair was stopped after 350 rounds, at -6.9 ns. The worst endpoints
included paths from ``pcie_rst_n`` into the data pins of core registers::

    path -24.926 pcie_rst_n -> u_core.u_translator.park_context[97]$_DFFE_PN0P_

Such a path exists only with ``scan_mode`` high, where the reset synchronizers
pass the pin straight through. The flow's constraints had left ``scan_mode``
free along with ``scan_en``, so the repair worked on paths that no mode has.
The flow now frees only ``scan_en``, which still gives the shift paths their
hold repair.

Paths at the slow corner
------------------------

The detailed placement was read at the slow corner with the early SRAM clock
branch modelled (-0.8 ns on the SRAM clock pins) and placement parasitics,
before any timing repair. Most paths then carry trees of ``sg13g2_buf_1``
from the resizer's fanout repair, so the figures are upper bounds. The
structure of the paths is what matters here.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst endpoint
     - Slack (ns)
     - Reading
   * - Tag compare to SGL bank address
     - ``tag_ram1`` ``A_DOUT[37]`` to ``sgl_bank0`` ``A_ADDR[7]``
     - -2.83
     - Six levels of compare, the way select and about 1 mm of wire, after a
       5.45 ns tag read; one NAND4 of the compare tree drives 0.1 pF of wire
       (1.49 ns before sizing)
   * - Tag read into the tag write data
     - ``tag_ram1`` to ``u_core.u_sgl_cache.tag_write_data[48]``
     - -5.35
     - The full compare, then about ten more levels (hit, victim choice, data
       select) in the same cycle as the tag read
   * - Context read
     - ``ctx_ram0/1`` to ``u_core.u_context.lookup_context[27]``
     - -0.82
     - Forwarding compare and select after the read
   * - Parking read
     - ``park_bank*`` to ``u_core.u_parking.buffer[148]``
     - -0.91
     - Bank select after the read
   * - SGL entry registers
     - ``sgl_bank*`` to ``u_core.u_sgl_cache.g_pair[0].stored[69]``
     - +2.31
     - Read straight into the 128-bit entry registers
   * - Two-clock RAM read
     - ``wr_ram*`` to ``u_pcie.u_writer.g_beat[2].word[0]``
     - +1.45
     -
   * - Control to translator
     - ``u_core.u_context.c2_valid`` to ``u_core.u_translator.park_context[97]``
     - -27.6
     - About twenty logic levels and five fanout trees from one flop to the
       enables of a 128-bit register
   * - Reset recovery
     - ``u_resets.u_pcie_seen_in_core.stage2`` to ``u_coalescer.slot_expired[0]``
     - -5.85
     - A synchronized reset tree of ``buf_1`` stages

Hold on the SRAM inputs met at the slow corner without any delay cell, as the
early branch was set to give: 0.17 ns on ``ctx_ram0`` ``A_DIN[46]`` from
``u_core.u_context.ctx_write_data[46]``, 0.20 ns on the tag RAM data pins and
0.24 ns on the SGL banks. Every MEN and WEN had more than 4 ns of setup, so
the enables come from registers as planned.

The tag read into the tag write data and the control path into the translator
cannot close by sizing: the first has about 16 levels where 2.35 ns are left
after the read, the second about 20 levels in 7.3 ns. Both want a register
stage in the RTL (the compare result registered before the victim choice and
the tag data select, and the translator's enables decoded one cycle earlier).

Not judged in this run: the repaired timing, routability, and the fast corner
on SRAM inputs.
