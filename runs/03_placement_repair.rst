Run 03: placement with timing repair
====================================

The third run took the full RTL through global placement, resizing, detailed
placement and timing repair at the slow and fast corners, with the reset
bypass held off in the flow's constraints. Repair runs after detailed
placement, with the early SRAM clock branch modelled as -0.8 ns on the SRAM
clock pins and a hold margin of 0.1 ns, and is followed by legalization.

Floorplan and placement
-----------------------

::

    Core sized for 50.40% before tie cells, 75515 um2 of tie cells to come
    [INFO IFP-0101] Core BBox: ( 10.080 11.340 ) ( 2579.520 1844.640 ) um
    Floorplan: west logic 820.6 um, east logic band 555.5 um, spine 676.5 um
    PASS  utilization            52.05% (cells 1226317 um2, SRAMs 1225317 um2)
    PASS  scan_chains            8 chains: core_clk 1647, ... pcie_clk 1048, pcie_clk 1047

The floorplan and CI checks passed on the global placement in both modes.
Detailed placement reached 54.3% of the core (2,557,729 um2 with the SRAMs).

.. image:: placement.png

The picture shows the cells pulled towards the spine and the west logic
region. The channels of the west wing hold little logic, so the paths from
the context and parking RAMs run out of the channel mouths into the middle.
The PCIe logic (orange) lies along the east strip and the ``wr_ram`` channel,
with one group beside the spine.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair (run 02)
     - After repair
   * - Setup WNS, slow corner (ns)
     - -27.6
     - -4.007
   * - Setup TNS, slow corner (ns)
     - -43,891
     - -10,124
   * - Setup WNS, fast corner (ns)
     - -6.18
     - +1.272
   * - Hold WNS, slow corner (ns)
     - 0.173
     - 0.187
   * - Hold WNS, fast corner (ns)
     - 0.141
     - 0.154

::

    [INFO RSZ-0099] Repairing 1319 out of 6596 (20.00%) violating endpoints...
        final |  58 | 1399 | 405 | 0 | 182 | +0.4% | -3.441 | -1526.5 | -9824.8 | 5951 | u_core.u_translator.park_context\[110\]...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0033] No hold violations found.

Repair stalled on the control paths into the translator and the context
write-back and stopped there, so paths further down the list kept their
unrepaired figures. Legalization then cost another 0.57 ns of worst slack.

.. list-table:: Worst paths at the slow corner after repair
   :header-rows: 1

   * - Path
     - Start and end
     - Slack (ns)
     - Cause
   * - Context write-back
     - ``u_core.u_context.c2_valid`` to ``u_core.u_context.ctx_write_data[33]``
     - -4.01
     - 47 ``rebuffer`` cells (``sg13g2_buf_1``, about 0.1 ns each) that repair
       strung on one net, then about 20 levels of decode and fanout
   * - Tag compare to SGL bank address
     - ``u_core.tag_ram1`` ``A_DOUT[42]`` to ``u_core.sgl_bank0`` ``A_ADDR[7]``
     - -3.24
     - Not reached by repair: a ``nor4_1`` of the compare drives 68 fF at
       1.5 ns, then the way select and about 1 mm of wire
   * - Context read
     - ``u_core.ctx_ram*`` to ``u_core.u_context.lookup_context[24]``
     - -0.91
     - Forwarding select after the read
   * - Parking read
     - ``u_core.park_bank*`` to ``u_core.u_parking.buffer[82]``
     - -0.38
     - Bank select after the read
   * - Reset recovery
     - ``u_resets.u_pcie_seen_in_core.stage2`` to ``u_coalescer.timer[13]``
     - -0.38
     - Synchronized reset tree
   * - SGL entry registers
     - ``u_core.sgl_bank*`` to ``u_core.u_sgl_cache.g_pair[0].stored[68]``
     - +2.31
     -
   * - Two-clock RAM read
     - ``wr_ram*`` to ``u_pcie.u_writer.g_beat[2].word[1]``
     - +0.66
     -

Hold on the SRAM data pins at the slow corner met without delay cells, at
0.19 ns on ``ctx_ram1`` and ``tag_ram0`` data pins and 0.24 ns on the SGL
banks. The worst hold at the fast corner is 0.154 ns on ``pcie_cpl_data``
inputs. The fast corner is optimistic by about 0.44 ns on SRAM inputs
(see the floorplan section of the specification).

Next
----

The rebuffer chains are a known fault of the repair: the next run removes
them after repair (``remove_buffers`` on the ``rebuffer`` cells) and repairs
again, and repairs the tag-to-bank path before the rest. The control paths
into the translator and the context write-back, and the tag read into the tag
write data (run 02), need a register stage in the RTL.

Not checked in this run: routability (no global route), the clock tree, the
fast corner on SRAM inputs, and the shift mode's timing.

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
   * - Synthesis
     - 2 min
   * - Floorplan
     - 1 min
   * - Global placement with stitching
     - 5 min 27 s
   * - Resizing
     - 5 min 18 s
   * - Detailed placement, repair, legalization, reports
     - 19 min 37 s
