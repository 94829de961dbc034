Runs 13 to 20: wider east strip, routability mode, and the next line pointer
============================================================================

Runs 13 to 16 were stopped in repair_design, which the 0.8 ns transition
limit of commit b373190 had slowed to about 1,000 nets every five minutes
(run 11 took 108 s without it); the limit was taken out again. Run 17 placed
commit 97fd442, with the RTL fixes of the run 10 record, the max-fanout
buffers sized to ``buf_4`` and the east strip widened from 164 to 300 um.
Run 18 placed the same commit with the placer's routability mode, driven by
the global router's estimate (``-routability_use_grt``, maximum density
0.75). Run 19 placed the next line pointer as a prefix tree and was stopped
in repair once its path was read (below). Run 20 placed commit dd64f85.

Placement
---------

.. list-table:: End of placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18 (routability mode)
     - Run 20 (dd64f85)
   * - Setup, core_clk
     - -3.039 ns (next line pointer)
     - -3.174 ns (next line pointer)
     - -0.929 ns
   * - Setup, pcie_clk
     - -0.517 ns (``pcie_rd_ready`` input)
     -
     - -0.172 ns (``pcie_wr_ready`` input)
   * - TNS, slow corner
     - -508 ns
     - -766 ns
     - -82 ns
   * - Hold, slow and fast
     - +0.189, +0.110 ns
     - +0.185, +0.146 ns
     - +0.178, +0.154 ns
   * - Recovery
     - +2.90 ns
     -
     -

Apart from one path, run 17 is the best placement so far: TNS fell from
-952 ns (run 11) to -508 ns, the PCIe side's worst path from -1.07 to
-0.52 ns, and the tag grant, fetch table and fill victim paths left the top
of the list. The one path is the translator's next line pointer. Written as
a prefix tree of ANDs (commit 22ccd9c) it came out of synthesis as the same
ripple as the plain sum, about 50 alternating NAND and NOR gates from
``probe_line[2]`` to ``probe_line[54]``:

::

    0.382 u_core.u_translator.probe_line[2]$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_2)
    0.932 _159127_/Y (sg13g2_nor2_2)
    1.104 _159129_/Y (sg13g2_nand2_2)
    ...
    9.543 _159326_/Y (sg13g2_xnor2_1)
    9.995 u_core.u_translator.probe_line[54]$_DFFE_PN0N_/D (sg13g2_sdfrbpq_1)
    -3.039   slack (VIOLATED)

Run 19 then computed the pointer a cycle ahead in three parts of 20, 20 and
18 bits with carry select, into one register. Synthesis merged that too: the
register's top bit again ended a ripple of about 55 gates from
``probe_line[3]`` (-10.96 ns before repair), because every upper bit's carry
is the AND of all lower bits, and the logic optimizer shares one chain among
all of them. Commit dd64f85 therefore registers the three partial sums and
the two all-ones flags themselves, so that no chain is longer than 20 bits,
and the pointer is only selected from those registers. It is right from the
second cycle after the line changes; a line step in the activation cycle
waits one cycle in ENTER, and assertions check the pointer at each use.

Run 20 puts the next line pointer's parts in registers, and the path is
gone. Its setup of -0.929 ns is the best placed figure so far, and TNS fell
to -82 ns. The worst paths are now the translator's walk arithmetic, from
the bytes left in the entry to the parked offset (-0.929 ns) and from the
parked offset to the host address (-0.760 ns), and on the PCIe side
``pcie_wr_ready`` into the writer's beat count (-0.172 ns). The tag compare
to the SGL bank address misses by 0.049 ns.

Routing estimate
----------------

A single-iteration global route of each placement, with the flow's layer
adjustments:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (east strip 164 um)
     - Run 17 (300 um)
     - Run 18 (300 um, routability mode)
   * - Wire length
     - 12,208,579 um
     - 12,403,274 um
     - 12,407,457 um
   * - Metal2 usage, overflow
     - 71.7%, 91,166
     - 70.7%, 82,925
     - 70.8%, 83,466
   * - Metal4 usage, overflow
     - 70.4%, 111,101
     - 71.2%, 104,706
     - 71.1%, 103,821
   * - Total overflow
     - 204,710
     - 189,494
     - 188,535

The wider strip took the overflow out of the east strip (its tiles went from
several thousand to a few hundred) and cut the total by 7%. What remains is
spread over the north half of the core, where both wings' upper channels
and the spine's densest logic lie, and over the band between the west logic
region and the east wing's logic band. The routability mode stopped after
four rounds, when its own estimate reached its target (``GPL-0090``, final
routing congestion 1.004), with filler area down by under 1%, and changed
nothing that the router sees. It is not used.

Clock tree of run 17
--------------------

The tree stage now runs repair_design before its timing repair (9 buffers),
and hangs each SRAM clock pin only on a net that keeps the pin within its
slew limit. The stage's report has no slew, capacitance or fanout violation
(run 10 had 52, among them ``ctx_ram0/1`` A_CLK at 0.65 ns against 0.38 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 after the tree
   * - Setup, slow corner
     - -3.201 ns, TNS -663 ns
   * - Hold, slow and fast
     - +0.129, +0.100 ns (461 hold buffers)
   * - SRAM lead over the register mean, slow corner
     - 0.713 to 0.902 ns
   * - Slew, capacitance, fanout violations
     - 0

``make check-clocks`` on run 17's tree passes every item at both corners:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner: insertion, skew, registers from the mean
     - Fast corner
   * - ``core_clk`` (10,038 registers)
     - 2.634 ns, 0.468 ns, within 0.238 ns
     - 1.366 ns, 0.316 ns, within 0.173 ns
   * - ``pcie_clk`` (2,299 registers)
     - 1.789 ns, 0.279 ns, within 0.208 ns
     - 0.883 ns, 0.189 ns, within 0.110 ns

The SRAM clock pins lead the register mean by 0.713 to 0.893 ns at the slow
corner (limits 0.70 to 0.90) and 0.326 to 0.405 ns at the fast corner, and
the arbiter's leaf drives one flop (limit three, so that revision B0's five
flops fit beside it).

Not checked
-----------

The placement figures are the placer's estimates with ideal clocks. The
full global route of run 17 (30 congestion iterations, after its clock
tree) had not converged when it was stopped for the landing: its reports at
iterations 5 and 10 held about 68,200 and 67,800 of overflow. Run 20 was not
taken past placement, so no tree, route or extraction exists for it.

