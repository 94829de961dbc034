Run 01: first floorplan of the full RTL
=======================================

The first run of the complete RTL went from synthesis through detailed
placement on the planned floorplan. Placement timing repair did not run,
because a change in the RTL rebuilt the database under it. The run settled
four things in the flow, and its unrepaired timing showed how the resizer
buffers high-fanout nets on this kit.

Core size
---------

Synthesis gave 122,127 cells, 65,025 of them ABC buffers, and 11,930 flops.
The core came out 2,531 x 1,803 um at 52%, as asked::

    [INFO RSZ-0026] Removed 65025 buffers.
    [INFO IFP-0103] Total instances area:           2380271.365 um^2
    [INFO IFP-0104] Effective utilization:                0.521

The floorplan check then measured 53.80%. After the core is sized, the
floorplan step gives every tied pin a tie cell of its own, about 10,400 of
them (7,600 on the reset pins of flops without a reset), 75,600 um2 in all.
The flow now counts those cells ahead of sizing and scales the target, so the
starting utilization is 52% once they are in.

Scan chains
-----------

The first split gave each clock its rounded share of the eight chains, seven
for ``core_clk`` and one for ``pcie_clk``::

    Scan chain 6: core_clk, 1405 flops, ...
    Scan chain 7: pcie_clk, 2095 flops, ...

The PCIe chain was half again as long as the others. The stitcher now takes
the split whose longest chain is shortest (six and two: 1,647 and 1,048).

Checks on the placed database
-----------------------------

The CI checks failed in both modes::

    [WARNING STA-0361] net 'scan_out[0]' not found.
    FAIL  constrained (func)       Warning: There are 8 unconstrained endpoints.
    FAIL  supply_pins              1242 unconnected: output11023/VDD, ...

The SDC found a scan port's clock through the net of the port's name, which
the stitcher had replaced, and the port buffers that placement adds were not
yet on the supply nets. The stitcher now keeps the port nets, puts a buffer
beside every scan pin, and runs ``global_connect``.

Timing before repair
--------------------

With the early SRAM clock branch modelled, the detailed placement read
-22.3 ns of setup slack at the slow corner, on paths such as
``u_core.u_context.c2_valid`` to ``u_core.u_translator.park_context[125]``.
Most of that is the buffering: the kit's fanout limit of 8 makes the resizer
split every wide net into trees of ``sg13g2_buf_1``, which run at 0.7 to
1.2 ns a stage before timing repair sizes them. The path itself has about 20
logic levels from one control flop to a 128-bit register's enables, and the
next run's repaired timing is what the RTL is judged on.

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
   * - Floorplan (scan swap, sizing, SRAMs, pins, grid)
     - 1 min 37 s
   * - Global placement with stitching
     - 6 min 24 s
   * - Resizing
     - 6 min 17 s
   * - Detailed placement
     - 4 min 58 s

Not checked in this run: timing repair, routability (no global route), and
the fast-corner hold on SRAM inputs, which the early-branch model cannot judge.
