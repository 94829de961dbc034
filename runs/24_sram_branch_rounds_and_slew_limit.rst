Run 61: the SRAM branch settles, and the flow repairs slew to 1.0 ns
===================================================================

Trial 59 (record 23) ended the tree with five misses in ``make
check-clocks``, and its worst paths were SRAM reads whose clock pins led the
registers by less than the 0.7 ns that the clock plan needs. The branch
script itself had printed 0.733 ns for ``tag_ram1``, and the check read
0.647 ns on the same database.

Where the lead went
-------------------

We ran the tree stage again on trial 59's placement, with the register
mean and the SRAM leads printed after each step of the tree's repair
script. The mean of the late register arrivals was 3.263 ns right after the
branch script and at the end of the stage, so none of the repairs, the
legalization or the second reading of the SDC moves it. The script's own
last line had used a mean of 3.317 ns. That figure was taken before its
final retry of the SRAM pins, and the retry moved pins between trunk nets
and shifted every register behind them by 54 ps. The second part is the
measure itself. The script aims late arrivals, which carry the SDC's 5%
late derate, while the check takes the mean of early and late. On trial
59's tree ``tag_ram1`` led by 0.680 ns late and by 0.647 ns in the check,
which is the same lead divided by 1.05.

Fix (2cede2b): the branch is aimed at 1.05 times the early offset in late
arrivals, and the retry repeats from the new register mean until no pin
misses by more than 40 ps, four rounds at most. The last line now reports
against the final mean.

Long nets on weak drivers
-------------------------

The coalescer's worst path at trial 59's placement (-0.790 ns) spent 1.59
ns in one ``nand4_1`` driving 490 um of wire to the descriptor register
(1.90 ns of slew), and the tag compare's worst path had another ``nand4_1``
at 1.19 ns of slew. Neither repair touches such a net, since the kit's cells
allow 2.5 ns of slew and the setup repair gave up on the path. On trial 59's
placed database 1,085 outputs were over 1.0 ns and 537 over 1.25 ns.

Fix (c68e4a0): the flow's own SDC sets a slew limit of 1.0 ns for the whole
design, and electrical repair keeps 20% below each pin's capacitance limit.
The mode constraints that sign-off and the hand-off read are unchanged. The
SRAM pins keep their own, lower limits.

Run 61
------

Run 61 is a clean checkout of c68e4a0, run from synthesis to the tree at six
threads and from there by the body of ``make signoff`` at eight threads.
Its placement and tree, against trial 59 (199a9a5, the same RTL, six
threads)::

    grep -E "RSZ-0034|RSZ-0038" 3_4_place_resized.log
    trial 59: [INFO RSZ-0034] Found 803 slew violations.
              [INFO RSZ-0038] Inserted 11167 buffers in 2250 nets.
    run 61:   [INFO RSZ-0034] Found 2394 slew violations.
              [INFO RSZ-0038] Inserted 12725 buffers in 3130 nets.

=====================================  ===========  ===========
Slow corner, estimate                  Trial 59     Run 61
=====================================  ===========  ===========
Placement, worst                       -0.861 ns    -0.186 ns
Placement, TNS                         -4.5 ns      -1.1 ns
Tag compare to bank address, placed    +0.013 ns    -0.018 ns
Design area after placement            2,688,233    2,716,405
Tree, worst                            -1.612 ns    -0.749 ns
Tree, TNS                              -115.3 ns    -22.9 ns
Hold buffers from the tree             930          1,037
``make check-clocks`` misses           5            1
=====================================  ===========  ===========

Every SRAM lead now passes at both corners (0.706 to 0.875 ns slow, 0.262
to 0.400 ns fast). The one miss left is a ``core_clk`` register 0.307 ns
from the mean (limit 0.30), as in trial 59. The two pcie_clk leads of the
write RAMs (0.709 and 0.706 ns) sit at the bottom of the window, because
the script's last round moved the mean after those pins were placed.

The worst paths after the tree are SRAM reads and register to register
paths whose clocks differ by 0.25 to 0.40 ns::

    -0.749 u_core.tag_ram1.macro -> u_core.u_sgl_cache.c5_way
    -0.586 u_core.tag_ram0.macro -> u_core.u_sgl_cache.duplicate_way[0]
    -0.535 u_coalescer.input_word[0] -> u_coalescer.descriptor[10]
    -0.420 u_core.u_intake.first_flags[3] -> u_core.u_translator.park_skip[1]
    -0.391 u_core.u_translator.park_token[52] -> u_core.u_intake.second_data[46]

On the last three the launching register's clock arrives at 3.18 to 3.21
ns and the capturing one's at 2.81 to 2.96 ns. ``c5_way`` is clocked 0.27
ns ahead of the register mean, so the SRAM's 0.8 ns lead shrinks to about
0.56 ns on that path. The register arrivals of ``core_clk`` spread from
-0.262 ns (the register file's capture registers, behind their clock gate)
to +0.307 ns (the coalescer's ``ram_mask`` registers at the south edge)
about the mean. The tree's skew, not the logic, is now what most of the
failing paths have in common.

Global route
------------

Run 60, the clean ``make signoff`` of 0dff37b started at the same time,
built trial 59's placement and tree again exactly (-0.861 and -1.612 ns)
and then the global route. It was stopped by intent in its detailed
route's third pass, once run 61's tree was better, so that the two routes
did not share the cores. Both global routes, at the end of their setup
repair and at the end of the stage::

    run 60:  final | ... |   -1.786 |      -73.9 | ... | u_core.u_sgl_cache.c5_way$_DFFE_PP_/D
             grt_repair: after antennas, worst setup -1.799 ns
    run 61:  final | ... |   -0.994 |       -7.0 | ... | u_core.sgl_bank1.macro/A_ADDR[7]
             grt_repair: before, 56 slew and 0 capacitance violations, worst setup -1.405 ns
             grt_repair: after antennas, worst setup -1.275 ns

The hold repair after the setup repair took run 61 from -0.994 to -1.405
ns, and the stage report reads TNS -26.1 ns against run 60's -65.9 ns.
Both antenna repairs ended with no violation (run 61: 737 diodes in five
rounds).

The slew limit has a price in the tag channel. Run 61's first global route
ended with 8 tiles' worth of overflow (Metal3 4, Metal5 4), and after the
repairs ``make check-channels`` fails on the tag channel alone::

    FAIL  channel_overflow tag_ram0/tag_ram1 channel Metal3: overflow 24
    FAIL  channel_overflow tag_ram0/tag_ram1 channel Metal5: overflow 16

Cells cover 70.9% of that channel after run 61's global route against
67.9% in run 60, and the difference is mostly wire buffers (312 against
193) on the nets that leave the channel for the SGL pairs.

Trial 63 held the tag channel to half its area with a partial placement
blockage (``create_blockage -max_density 50``) from run 61's synthesis.
The placer honoured it (25.8% of the channel in cells after the resize
step, against 50.7%), and the tag compare paid for it: tag to bank address
-1.735 ns at placement against -0.018 ns, worst -2.652 ns. It was stopped
there and the blockage is not in the flow.

Trial 62: early gated sub-trees
-------------------------------

The earliest registers of run 61's tree sit behind clock gates (the
register file's capture registers at -0.262 ns, several SGL line buffers
near -0.2 ns). Trial 62 extended the branch script's handling of late
gated sub-trees to early ones and rebuilt the tree on run 61's placement.
Nine gates moved, the large SGL line buffers among them, and the spread got
wider instead of narrower::

    run 61:    FAIL  register_spread (core_clk)  0.307 ns from the mean of 2.978, limit 0.30
    trial 62:  FAIL  register_spread (core_clk)  0.410 ns from the mean of 3.014, limit 0.30

The worst slack after the tree was -0.520 ns against -0.749 ns, but the
TNS was -38.8 ns against -22.9 ns and the hold repair put in 1,380 buffers
against 1,037. A 512-register line buffer moved as a whole shifts the mean
as well as its own registers, so the change was not taken.

Run 61's route and sign-off
---------------------------

Run 61's detailed route ended with the ORFS default passes, and the body of
``make signoff`` went on to the sign-off at eight threads. The sign-off
(``signoff run signoff/rxdma.toml --record``, figures in
``runs/signoff.csv``) ended::

    SIGNOFF FAIL rxdma (not signed off): 20 passed; failed: antenna, drc, constrained;
      open: routing, lvs, slack, clocks, electrical

=======================================  ==========================  ==========================
Sign-off item                            Run 48 (a801130)            Run 61 (c68e4a0)
=======================================  ==========================  ==========================
Setup, slow corner, func                 -1.645 ns, 866 endpoints,   -1.347 ns, 34 endpoints,
                                         TNS -296.3 ns               TNS -11.2 ns
Hold, fast corner                        -0.082 ns, 20 endpoints     -0.260 ns, 162 endpoints
Port register skew, slow                 0.651 ns (limit 0.5)        0.322 ns, passes
Clock slew, typical                      257.1 ps on 16 pins         485.5 ps on 10 pins
Slew / capacitance misses, slow          139 / 62                    52 / 1 (SRAM data pins)
Antenna nets                             11                          0
Router shorts / LVS shorts               9 / 4                       33 / 16
Kit DRC                                  clean                       27 markers
=======================================  ==========================  ==========================

The worst setup path is still the tag compare (``tag_ram1`` to
``c5_way``), and the worst hold paths end on ``tag_ram1``'s address pins
at the fast corner. The router's shorts, the kit's DRC markers and the LVS
shorts sit almost all at the tag channel's west mouth and the spine beside
it (x 1,229 to 1,280 um, y 1,381 to 1,452 um), where ``make
check-channels`` had found the tag channel over after the global route.
The antenna check passes for the first time. The constrained check failed
on four scan outputs whose wires now carry more than four buffers, which
the constraints' clock search did not pass; 648dc18 lets it pass up to 16.

``make check-scan`` passes on the final netlist. ``make b0-eco`` stopped
after its held route with ``u_core.lookup_stall_next has no route in the
scratch DEF``, so revision B0 has no database from this run, and its
sign-off failed on every check that reads one. The patch file shows why: it
moved ``lookup_stall``'s D pin to the new logic, which left
``u_core.lookup_stall_next`` with its A0 driver (``_128862_``) and no load,
and the held route routes nothing on a net with one pin. The ECO script
handles neither such a net nor the dead driver yet.

Trial 64: tag RAMs ahead of the SGL banks
-----------------------------------------

Trial 64 rebuilt run 61's tree with the tag RAMs aimed at a lead of 0.86 ns
and the SGL banks at 0.74 ns, the plan's first step for the tag compare.
The tree read -0.647 ns (TNS -17.4 ns) against -0.749 ns, but ``make
check-clocks`` found nine misses, among them ``sgl_bank0/1`` at 0.227 and
0.229 ns at the fast corner (limit 0.25) and ``sgl_bank2`` at 0.906 ns
slow, because ``sgl_bank2`` shares a branch net with the tag RAMs. Its
global route, though, shows what the skew buys::

    run 61:    wns max -1.40  (tag_ram1 -> sgl_bank1 A_ADDR[7]), tns max -26.11
    trial 64:  wns max -0.78  (tag_ram0 -> duplicate_way[0]),   tns max -10.34

The tag compare to the bank address is no longer the worst path. The tag
channel overflows as in run 61 (``make check-channels``: Metal3 24, Metal5
17). The change was not taken because of the clock check's misses, which
come from a shared branch net and from the fast corner's narrow window
on the SGL banks, and not from the aim itself. Giving the tag RAMs a
branch of their own, apart from ``sgl_bank2``, is the next step.

Routed-block repair on run 61
----------------------------

``make route-repair`` ran on a copy of run 61's filled database (its own
extraction, eight threads). Each round's repair met its aims before the
legalization, and the legalization then undid them, far more than on run
48's database (trial 50b)::

    route_repair before      slow setup -1.275 hold -0.229 setup_tns -40.107
    route_repair repaired1   slow setup -1.256 hold 0.184 setup_tns -16.862
    route_repair legalized1  slow setup -14.266 hold 0.184 setup_tns -78.599
    route_repair repaired2   slow setup -2.747 hold 0.184 setup_tns -48.679
    route_repair legalized2  slow setup -5.928 hold 0.184 setup_tns -134.530
    route_repair after       slow setup -4.537 hold 0.168 setup_tns -83.654
    route_repair after       fast setup 2.044 hold -0.149 setup_tns 0.000

The 941 cells that the first round added had to be legalized into a block
whose busy regions (the tag channel among them) have no free sites near
the paths, so cells moved far and their wires went with them. The stage
stays out of ``make signoff``. Its antenna step was not reached in this
record's time.

What was not checked
--------------------

The layout pictures in ``runs/`` were not redrawn from run 61
(the congestion picture's step failed and the others were not reached in
this record's time). B0 was not signed off.
