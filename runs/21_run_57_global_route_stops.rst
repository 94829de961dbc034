Run 57: the register moves placed, and two stops in the global route
=====================================================================

Run 57 is ``make signoff`` on a clean checkout of 85028e4 at eight threads,
the first clean run with the register moves, the clock gate spread and the
SRAM clock reach of record 20. It reached the global route and stopped
there twice, so it has no routed block and no sign-off figures.

Placement and tree
------------------

=====================================  ==========  ==========
Stage, slow corner                     Worst       TNS
=====================================  ==========  ==========
Placement, after its repair            -0.319 ns   -3.6 ns
Tree, after its repairs                -0.739 ns   -119.0 ns
Global route, before its repair        -2.466 ns   -442.3 ns
Global route, after its timing repair  -1.375 ns   -252.3 ns
=====================================  ==========  ==========

The worst placed path is the one-cycle tag compare to the SGL bank address
(``tag_ram1`` A_DOUT[50] to ``sgl_bank0`` A_ADDR[7], ten cells and a 0.08
pF wire into the bank). After the tree the worst paths are:

* ``u_coalescer.input_mask[3]`` to ``descriptor[51]``, -0.739 ns through 33
  cells, one of them a nand4_1 on 0.061 pF with 1.1 ns of slew;
* ``fc_rx_valid`` to ``u_intake.first_data[60]``, -0.702 ns. The intake's
  window registers of record 20 now take the input's push decision (about
  25 cells from the port), and their clock arrives 0.32 ns before the mean
  that the port budget counts from. This path is new with the register move;
* ``tag_ram1`` to ``u_sgl_cache.c5_way``, -0.642 ns (SRAM read);
* ``u_translator.park_token[52]`` to ``u_intake.second_flags[1]``, -0.602
  ns, the translator's pop into the window flags.

Hold was +0.104 ns slow and +0.029 ns fast with 1,401 hold buffers (873 at
the 0.1 ns margin, 528 on scan inputs at 0.03 ns), against 891 in run 54 and
the plan's budget of about 900. ``make check-clocks`` on the tree had two
misses at the slow corner::

    FAIL  sram_early u_core.park_bank0.macro/A_CLK 0.617 ns, limit 0.70 to 0.90
    FAIL  sram_early wr_ram0.macro/B_CLK     0.693 ns, limit 0.70 to 0.90

The branch script's own line for ``park_bank0`` read ``-0.048 from its
target after the buffers and gates, tried again``, and the retry left it
0.154 ns late. Every register spread passed (``core_clk`` 0.299 ns from the
mean, limit 0.30).

Global route, first stop
------------------------

Before its repair the global route read -2.466 ns on ``bank_address[10]``,
then -1.944 ns into the parking unit's request register
(``u_parking.fetch_line[35]``) and -1.399 ns into the SGL cache's
``entry_line[371]``. Both start at the parking unit's line request in the
west wing and pass the cache's eight 58-bit table compares in the east
wing, and the first comes back west in the same cycle. The stage's timing
repair ended at -1.375 ns, TNS -252.3 ns, on ``u_parking.record_tag[4]``.

The stage's antenna repair then inserted 132 diodes and 12 jumpers, and the
estimate after it stopped the stage::

    [INFO GRT-0302] Inserted 12 jumpers for 7 nets.
    [INFO GRT-0015] Inserted 9 diodes.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The repair left no global route behind it, so 5_1_grt.odb was never
written, and the rest of ``make signoff`` failed on the missing databases.
The stage's antenna repair is now skipped and ``grt_repair.tcl`` repairs
antennas at its end with diodes only (7e45d54).

Global route, second stop
-------------------------

The stage ran again from run 57's tree database with that change. Its
report after its own repairs, hold included, read -1.66 ns on
``u_parking.fetch_line[29]`` to ``u_parking.record_tag[9]``. The project's
repair after it found 21 slew and 18 capacitance violations and inserted 13
buffers, and its setup repair (811 cells resized, 323 buffers) read -1.470
ns. Legalization moved cells up to 83.2 um, and the incremental route that
follows left single tracks over at the east end of the SGL line buffers (x
2,290 um, y 1,380 to 1,460 um)::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    grt_repair: after, 29 slew and 13 capacitance violations, worst setup -3.851 ns
    [INFO GRT-0012] Found 287 antenna violations.
    [INFO GRT-0015] Inserted 569 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The router clears ``-allow_congestion`` at each call, so the incremental
route and the antenna repair's own route ran without it. Both now pass it
(f9e0b84), and the worst paths after the repair are written to a report of
their own, because the path behind -3.851 ns was not recorded.

Fixes that followed
-------------------

* The parking unit's line request is registered in the SGL cache before the
  table compare (record 22 has its trial).
* The routed-block repair writes its database before the extraction. The
  extraction rewrote every wire as one ordered path, and the router in the
  antenna session misread it at port pins and stopped with DRT-1010 (trials
  50 and 50b). The flow's example design showed the same stop and its end
  after the change; this block has not yet been through it.

Outline
-------

The floorplan step still sized the core from 52% utilization, and the RTL
changes since the freeze (137 flops among them) grew the die to 2,618.76 x
1,875.52 um, 4,911,540 um2, over the frozen die area goal of 4,878,300 um2,
so the sign-off's goals check would have failed on this run. The flow now
gives the frozen die and core directly (3d3e762).

What was not checked
--------------------

Run 57 has no routed database, so nothing after the global route was
measured: no detailed route, extraction, sign-off, B0 or hand-off. The
intake input path above has no fix yet. Which path read -3.851 ns is not
known.
