Runs 29 and 26: entry sum, input paths and the channels' route capacity
=======================================================================

Run 28 placed the previous landing commit at -0.739 ns, and run 26's global
route after the clock tree stalled at about 3,000 overflow. Both causes were
read from those databases before the next run.

Entry sum and input paths
-------------------------

Run 28's worst path was the entry cycle's host address sum, address plus
offset minus entry start, into the pending carry of bit 32::

    0.697  active_entry[0]/Q     (sdfrbpq_1)
    1.039  _166992_/Y            (xnor2_1)     carry-save stage
    ...    32 stages of nand2_2 and nand3_1    ripple carry
    7.306  _215594_/Y            (nand3_1, 0.112 pF, 1.21 ns)
    7.690  host_high_pending/D                 slack -0.739

Synthesis had mapped the sum to one 33-bit ripple chain after the
carry-save stage, and its last gate drove a long wire. Commit 7e68ede
writes the sum as the carry-save stage, a 16-bit low half and two 16-bit
high halves for a carry-in of 0 and of 1, selected by the low half's carry.
The three halves are kept wires, so that synthesis cannot fold the select
back into the chain (it had done so with ``carry ? x + 1 : x`` in run 24).
An assertion holds the result to the plain sum in every testbench run.

The next path ran from ``fc_rx_sof`` (2.6 ns input budget) into the
registered ``fc_rx_ready`` through the intake's next-state logic, with a
``nand3_1`` on a 0.107 pF wire (1.2 ns). Commit 36b8c26 decodes the
terms that depend on the input beat from the present state, and combines
the terms from other units first in kept wires, so that the input meets
them at the last gates. The same is done for the context port's choice
(a live start takes the port over the registered choice) and for the flush
count (the starting frame is added to a kept sum of the registered terms).
Each has an assertion against the former logic, and all 12 testbench runs
and 16 PCIe reset stress seeds pass with them.

Run 29 placed 36b8c26 (the same floorplan, 8 threads).

.. list-table:: End of placement, slow corner, ideal clocks, SRAM branch as -0.8 ns latency
   :header-rows: 1

   * - Figure
     - Run 28 (6345f3e)
     - Run 29 (36b8c26)
   * - Setup, slow corner
     - -0.739 ns
     - -0.093 ns
   * - TNS, slow corner
     - -3.0 ns
     - -1.2 ns
   * - Hold, slow and fast
     - +0.158, +0.094 ns
     - +0.150, +0.093 ns
   * - Tag compare to SGL bank address
     - +0.008 ns
     - -0.012 ns
   * - ``fc_rx_sof`` to ``fc_rx_ready``
     - -0.513 ns
     - -0.044 ns (``fc_rx_keep[7]``)
   * - Placed wire (HPWL after legalization)
     - 4.96 m
     - 4.99 m

The worst paths now sit at the end of the repair's reach, none alone::

    -0.093  flush_translator        -> u_translator.queue_second[245]
    -0.053  g_counter[5].count[0]   -> g_counter[5].count[31]
    -0.050  tag_ram1/A_DOUT[38]     -> u_sgl_cache.c5_way
    -0.047  u_coalescer.input_word  -> u_coalescer.descriptor[29]
    -0.044  fc_rx_keep[7]           -> u_intake.fc_rx_ready

Synthesis gives 124,655 cells, of which 66,596 are ABC buffers that the
floorplan removes, so about 58,060 logic cells with 12,402 flops.

Clock tree of run 29
--------------------

The tree's repair ends at -0.443 ns, TNS -4.1 ns, with hold at +0.182 ns
slow and +0.099 ns fast (1,633 hold buffers). The worst path starts at the
translator's state register, whose leaf is 0.30 ns later than the capture
register's, and runs through the fan-out of the activation decision into
``active_usable``::

    -0.443  u_translator.state[0]   -> u_translator.active_usable
    -0.408  u_translator.state[0]   -> u_translator.active_pinned
    -0.322  u_translator.state[0]   -> u_translator.park_context[91]
    -0.293  u_translator.park_offset[4] -> u_translator.state[1]
    -0.292  u_context.cfg_rctl[7]   -> u_registers.copy_word[1][5]

``make check-clocks`` on this tree fails at the slow corner in two
places. The ``core_clk`` registers spread from 2.504 to 3.124 ns around a
mean of 2.785 ns, 0.338 ns from the mean against the limit of 0.30 ns (run
17's tree was within 0.238 ns); the through-bus output stage at the south
edge of the spine is latest and the SGL cache's gated line buffers
earliest. The early branch of ``wr_ram1``'s ``B_CLK`` is 0.651 ns against
0.70 to 0.90 ns, where ``wr_ram0``'s is 0.885 ns. The fast corner passes.
Both stay in the pending list; the tree has not been built again.

::

    clock core_clk corner slow registers 10103 insertion_mean 2.785 min 2.504 max 3.124 skew 0.620
    FAIL  register_spread (core_clk)         0.338 ns from the mean of 2.785, limit 0.30
    FAIL  sram_early wr_ram1.macro/B_CLK     0.651 ns, limit 0.70 to 0.90

Capacity of the channels
------------------------

Run 26's global route, after its clock tree, had stalled at about 3,000
overflow in the east wing. Its last congestion report (iteration 25) holds
2,422 of vertical and 1,051 of horizontal overflow. Of it, 2,220 sit in
gcells of zero vertical capacity over the tag and SGL macros, on 115 nets
in all. Reading those nets from the database showed what they are: the fill
data into both SGL pairs (one buffer in the tag channel driving ``A_DIN``
of ``sgl_bank0/1`` to the north and ``sgl_bank2/3`` to the south), the
bank address registers in the north channel whose next-state logic sits in
the tag channel, the SGL cache's clock gate enables, and clock nets between
buffers in different channels. Every one of them must leave its channel by
an end and enter the other one, and the horizontal overflow was in the
channels' mouths (capacity 20 to 24 per gcell), where those detours start.
So the route had no room for the detours, and laid the nets over the macros
instead.

The flow had kept half of Metal3, the channels' main horizontal layer, and
70% of Metal2 for global routing. Three settings were routed on run 26's
database from the same tree, with 30 congestion iterations:

.. list-table:: Global route of run 26's tree (0d23e91) by layer adjustment
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - Overflow after 5 iterations
     - After 10
     - End
   * - 0.3, 0.5, 0.15, 0.15 (flow until now)
     - 16,542
     - 2,819
     - about 3,000 after 25, not converged
   * - 0.3, 0.2, 0.15, 0.15
     - 5,727
     - 203
     - not converged after 25 (stopped)
   * - 0.3, 0.15, 0.1, 0.1
     - 4,123
     - (stopped)
     -
   * - 0.2, 0.1, 0.1, 0.1
     - 495
     - 7
     - 1 after 15, then 0 (5 minutes), 8.47 m

The vertical capacity at the stack ends (Metal2) decides the detours, and
Metal3 the mouths. Commit 008ad47 sets 0.2, 0.1, 0.1 and 0.1, and the flow
reads them again before the route, so that a database placed earlier
routes with them. The flow's own global route of run 26 with them (pin
access, antenna diodes and 30 iterations) also ended at no overflow
(8.50 m, 26 minutes, most of it pin access).

Global route of run 29
----------------------

Run 29's tree went through the flow's global route with the new settings.
The overflow fell from 24,212 after five iterations to 33 after ten and
26 after twenty, all at the tag channel's east mouth and at the
west edge of ``sgl_bank0`` (the fill data again). The router then dropped
the non-default rule of one SGL cache clock net and routed to no overflow
(8.81 m of wire, 25.9% of the resources).

``make check-channels`` reads no overflow in any of the seven channels or
their mouths on every layer. The congestion picture of this route is
``runs/congestion_run29.png`` (gcells over 50, 80 and 100% on their worst
layer).

Detailed route of run 29
------------------------

Run 29's global route went into the flow's detailed route at eight threads,
the first detailed route of the full design. Its first pass took 49
minutes and left 83,475 violations, nearly all on Metal2 and Metal3::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  13668      0   1431      0    361      0    178
    Recheck            124      0   8206      0   5143      0   2076      0    881
    Short                0     99  35925    169  13492     29    856     13    807

The second pass (about 45 minutes) brought them to 47,928 and the third
to 46,201, and then the fourth to 7,243 in 31 minutes::

    Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
    Metal Spacing     2121      0    127     92     17
    Short             3675      2    730    313    159

The fifth pass took 16 minutes and left 4,217, and the sixth 3,350. The
router's report after the sixth pass places 3,258 of those 3,350 in one
area of about 250 x 150 um, x = 1,150 to 1,400 um and y = 1,300 to
1,450 um, in the spine just west of the tag channel's mouth, 2,614 of them
on Metal2 (1,757 shorts, 857 spacing). The nets there are the SGL cache's
line register (``entry_line``) and the buffers of the fill data and tag
logic that serve the east stack's channels, so the spine is crowded where
every channel of the east wing opens.
 The global
router keeps a fifth of Metal2 over the whole core, which the east wing's
channels need. Run 30 tried to give the detailed router more room where
the channels are not, with half of Metal2 and 30% of Metal3 kept west of
x = 1,250 um and the present reserve east of it, on run 29's tree. That
route had 75,799 overflow after five iterations and 7,911 after ten, in the
west wing's channels and along the through-bus corridor, whose 144 bits run
from the north edge to the south edge, so it was stopped. Run 33 placed
run 29's netlist at a density of 0.50 instead of 0.60, as a fallback in
case the route did not converge: its wire grew from 4.99 m to 5.40 m and
setup fell to -0.512 ns (TNS -10.3 ns), so it was not taken further once
the fourth pass had run. The detailed route of run 29 was still running
when this record was written.
