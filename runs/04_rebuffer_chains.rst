Run 04: rebuffer chains, repair on every endpoint
=================================================

The fourth run repeated run 03 with two changes in the placement repair.
Repair now works on every failing endpoint (``TNS_END_PERCENT`` 100, up from
20), and the rebuffer chains that the first setup repair strings are removed
before a second setup repair. The RTL was the working copy on top of c628f2b,
before the register stages of the core were committed (``rtl/*.sv`` sha1
b2f2531e8f5a), so its paths are no longer those of the design. The run is kept
for what it showed about the repair and the global placement.

Rebuffer chains
---------------

::

    [INFO RSZ-0099] Repairing 6530 out of 6530 (100.00%) violating endpoints...
        final |  58 |  934 | 187 | 0 | 122 | +0.2% | -3.882 | -1407.2 | -8498.5 | 5493 | u_core.u_translator.held_set\[0\]...
    Rebuffer cells in chains after repair: 97
        final |  11 |  532 | 251 | 0 | 157 | +0.2% | -3.762 | -1139.0 | -6174.1 | 5143 | u_core.u_translator.held_set\[2\]...
    Rebuffer cells in chains after the second repair: 174

Removing the 97 chained cells and repairing again gained 0.12 ns of worst
slack and 2,300 ns of TNS, but the second repair strung 174 new ones. The
worst of them lies on a real critical path::

    u_core.u_translator.active_remaining[19] -> u_core.u_translator.host_mask[2], slack -2.850
       _121461_/Y (sg13g2_o21ai_1)          3.240
       rebuffer21909 ... rebuffer21893      9 x sg13g2_buf_1, 0.1 ns each
       rebuffer21946 ... rebuffer21920     27 x sg13g2_buf_1, 0.1 ns each
       rebuffer21280/X (sg13g2_buf_1)       7.805

The chains are strung while repair works on one endpoint and then sit on the
paths of others. The next run therefore makes the second repair without
buffering (``repair_timing -skip_buffering``), so that it sizes, swaps and
clones only. Legalization after repair cost 0.056 ns here, against 0.57 ns in
run 03, so the chains were also what made legalization expensive.

Global placement without routability mode
-----------------------------------------

Routability mode reported the same congestion in every round and reverted to
its snapshot each time::

    [INFO GPL-0040] Routability iteration: 1
    [INFO GPL-0042] Number of overflowed tiles: 19403 (21.37%)
    ...
    [INFO GPL-0040] Routability iteration: 12
    [INFO GPL-0042] Number of overflowed tiles: 19333 (21.30%)

The tiles over the SRAMs have Metal5 alone, so the estimate stays near the
share of the core that the SRAMs cover whatever the cells do. A copy of the
run with ``GPL_ROUTABILITY_DRIVEN = 0`` was stopped during its first setup
repair, once the comparison below was clear.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Routability mode
     - Without
   * - Elapsed, with scan stitching
     - 6 min 25 s
     - 3 min 49 s
   * - HPWL at the end (um)
     - 3,384,248
     - 3,250,609
   * - WNS after 1,600 rounds of the first setup repair (ns)
     - -3.882 (no gain after round 1,400)
     - -2.345 (still gaining)

The flow now places without routability mode. Routability is judged at
global route, which this run did not reach.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Setup WNS, slow corner (ns)
     - -4.007
     - -3.818
   * - Setup TNS, slow corner (ns)
     - -10,124
     - -6,299
   * - Setup WNS, fast corner (ns)
     - +1.272
     - +1.121
   * - Hold WNS, slow corner (ns)
     - 0.187
     - 0.233
   * - Hold WNS, fast corner (ns)
     - 0.154
     - 0.152
   * - Cell and SRAM area (um2)
     - 2,557,729
     - 2,509,731

.. image:: placement.png

The picture shows this run's placement, the last one that reached the end of
placement (SRAMs grey, core flops blue, PCIe flops orange). The die was
2,566.5 x 1,838.2 um. The two setup repairs took 602 s and
599 s, and the whole detailed placement step 25 min 10 s. Routability, the
clock tree and the shift mode were not checked.
