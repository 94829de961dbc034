run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01,2026-12-19,5dfa6f1,detailed placement,-22.305,-44593.9,0.150,,,2552202,first full RTL (uncommitted); no timing repair; utilization 53.8% from tie cells; scan split 7/1
02,2026-12-19,5dfa6f1,detailed placement,-27.611,-43891.1,0.141,,,2537738,full RTL (uncommitted); 52.08% start; chains 6/2; repair stopped: scan_mode free in flow SDC
03,2026-12-19,5dfa6f1,placement repair,-4.007,-10123.6,0.154,,,2557729,full RTL (uncommitted); repair at slow and fast; rebuffer chains on c2_valid path; tag-to-bank -3.24 unrepaired
04,2026-12-20,c628f2b,placement repair,-3.818,-6299.0,0.152,,,2509731,RTL before the core register stages (uncommitted; rtl sha1 b2f2531e8f5a); repair on every endpoint; 97 chained rebuffer cells removed and 174 strung again; placement without routability mode chosen
05,2026-12-20,7fa09c5,setup repair (stopped),-2.986,-6268.5,,,,,core register stages; end of the first setup repair; removing every adjacent rebuffer cell cost 1.7 ns so the run was stopped; early sign-off FAIL on ports without a budget entry
06,2026-12-20,99d7395,setup repair (stopped),-2.216,-2588.5,,,,,rtl sha1 7c0e7b14bc4b; second setup repair stopped after 2900 rounds without WNS gain; logic depth in translator select and intake ready; 85 rebuffer cells in series of four or more removed at no cost
07,2026-12-20,96eea3a,placement repair,-2.715,-3119.2,0.094,,,2529415,first legalized repair of the shortened core paths; repair estimate -1.777; about 40 single-load rebuffer cells in series on the two worst paths; 46 slew violations at wr_ram A_BM
08,2026-12-20,5424a52,placement repair,-2.706,-3237.8,0.093,,,2546726,second-review fixes without the PCIe side; rebuffer series removed after the second repair; repair estimate -1.844; worst path the translator's walk step into the parking bank address; pcie_cpl_ready -1.68; reset recovery -1.65
07,2026-12-20,96eea3a,clock tree and global route (1 iteration),-3.800,-2571.0,0.099,267870,,,tree on run 07's placement: skew 0.36/0.42 ns slow; SRAM lead 0.77-0.82 ns; rebuffer series after the tree's repair; overflow in the central region and east-wing channels; full route stopped unconverged
09,2026-12-20,62523a0,placement repair and global route (1 iteration),-2.625,-6395.4,0.112,286630,,2560940,density target 0.45; wire length +15%; Metal2 112% and Metal4 100% of capacity; more overflow than run 07 at placement (235899); density restored to 0.60
08,2026-12-20,5424a52,global route (1 iteration) on the placement,,,,241503,,,Metal2 92% and Metal4 87% of capacity; 155599 with the Metal2 adjustment at 0.3 in place of 0.65
10,2026-12-20,909cce0,placement repair,-1.746,-3560.7,0.093,,,2570874,second-review fixes with the PCIe side; worst paths parking line request into the fetch table and max-fanout buf_1 series; pcie_wr_ready -1.67
10,2026-12-20,909cce0,clock tree and global route (stopped),-1.632,-2208.9,0.068,87000,,2770955,1388 hold buffers; full route with 30 congestion iterations did not converge (about 80000 vertical in each report); overflow along the east strip and the east wing's channel mouths
11,2026-12-20,63b1606,placement repair,-2.130,-951.8,0.094,204710,,2586902,walk step and reset recovery cleared; next line pointer a 40-gate ripple; fc_rx_sof into the tag grant -1.75; overflow from a single-iteration route
12,2026-12-20,63b1606,placement repair,-3.225,-3042.9,0.156,198710,,2591097,cell padding 2 (global) and 1 (detailed); wire length +18%; overflow unchanged; padding not used
13-16,2026-12-20,b373190,resizer (stopped),,,,,,,transition limit of 0.8 ns in the flow SDC; repair_design about 1000 nets every five minutes; runs stopped and the limit taken out
17,2026-12-20,97fd442,placement repair,-3.039,-507.6,0.110,189494,,2664435,east strip 300 um; max-fanout buffers sized to buf_4; worst path the next line pointer (a 50-gate ripple); pcie_rd_ready -0.52; overflow from a single-iteration route
17,2026-12-20,97fd442,clock tree,-3.201,-662.9,0.100,,,2844662,no slew or capacitance violation; 461 hold buffers; make check-clocks passes (SRAM lead 0.713-0.893 ns slow)
18,2026-12-20,97fd442,placement repair,-3.174,-766.0,0.146,188535,,2663294,placer routability mode on the global router's estimate; stopped after four rounds at its target; overflow unchanged; not used
19,2026-12-20,0f68688,setup repair (stopped),,,,,,,next line pointer in three carry-select parts into one register; synthesis merged it into a 55-gate ripple again (-10.96 ns before repair); stopped
20,2026-12-20,dd64f85,placement repair,-0.929,-82.0,0.154,,,2676323,next line pointer in registered parts; worst paths the translator's offset and host address steps; pcie_wr_ready -0.17; tag to bank -0.049
17,2026-12-20,97fd442,global route (stopped),,,,67800,,,full route after the tree; about 68000 at iterations 5 and 10; stopped unconverged for the landing
21,2026-12-20,dd64f85,global placement (trial),,,,70008,,,parking pairs stacked at the south edge (old west pin centre); worst horizontal cut 0.96 nets per vertical track against 1.55 for run 20; full global route of the global placement 70008 after 30 iterations (8021 s)
22,2026-12-20,5511575,setup repair (stopped),,,,,,,entry sums a cycle ahead behind the frame select mux; repair started at -7.65 ns and held at -3.18 ns (enter_host); stopped
23,2026-12-20,f3f4f70,placement repair,-0.871,-4.6,0.094,,,2660709,"parking pairs south (floorplan of 66090ca, then uncommitted); entry sums in the entry cycle; worst the queued entry compare behind the write-back handshake; fc_rx_sof to ctx_address -0.543; tag to bank -0.353"
24,2026-12-20,66090ca,placement repair,-0.728,-8.9,0.141,,,2663635,entry compare against both cursors; worst the offset carry chain behind the piece size (park_offset); coalescer descriptor -0.444 (nand4_1 on a long wire); tag to bank -0.299
25,2026-12-20,0d23e91,setup repair (stopped),,,,,,,stopped when the scan order was found
26,2026-12-20,0d23e91,placement repair,-0.513,-6.8,0.106,,,2654625,scan chains ordered by location (placed HPWL 5.1 m against 9.8 m); worst the 61-bit host address increment
26,2026-12-20,0d23e91,clock tree,-0.662,,,,,,repair after the tree ends on the host address increment
27,2026-12-20,c84f6f4,placement repair,-0.224,-1.3,0.094,,,2656536,pending carry into bit 32 of the host address; worst fc_rx_valid to the context address; tag to bank -0.007
28,2026-12-20,6345f3e,placement repair,-0.739,-3.0,0.094,,,2659279,landing commit (flush count fix and testbench); entry host carry and fc_rx_ready worst; same paths 0.5 ns worse than run 27
26,2026-12-20,0d23e91,global route (not finished),,,,3121,,,"first route with the fixed scan order: 16542 after 5 iterations, 2819 after 10, 3121 after 25, all in the east wing's SGL and tag channels; second round of iterations not finished"
26,2026-12-21,0d23e91,global route (trial),,,,0,,,run 26's tree routed again with layer adjustments 0.2/0.1/0.1/0.1 (Metal2 to Metal5): 495 after 5 iterations and 0 at the end in 5 minutes; 0.3/0.2/0.15/0.15 had 203 after 10 and did not converge; the flow's own route with the new settings also 0 (8.50 m)
29,2026-12-21,36b8c26,placement repair,-0.093,-1.2,0.093,,,2657617,carry-select entry sum and input terms at the last gate; worst paths all within 0.1 ns; tag to bank -0.012
29,2026-12-21,36b8c26,clock tree,-0.443,-4.1,0.099,,,2865672,worst the translator's activation decision into active_usable from a late leaf; make check-clocks fails the core_clk spread (0.338 ns) and wr_ram1 B_CLK early branch (0.651 ns) at the slow corner
29,2026-12-21,36b8c26,global route,,,,0,,,"layer adjustments 0.2/0.1/0.1/0.1; 24212 after 5 iterations, 26 after 20, 0 after the router dropped one clock net's rule (8.81 m); make check-channels passes in all 7 channels and mouths"
30,2026-12-21,36b8c26,global route (trial),,,,7911,,,run 29's tree with more reserve west of x = 1250 um (Metal2 0.5 and Metal3 0.3 there; 0.2 and 0.1 east) to ease detailed routing: 75799 after 5 iterations and 7911 after 10 in the west wing's channels and the through-bus corridor; stopped
29,2026-12-21,36b8c26,detailed route (running),,,,,3350,,"first detailed route of the full design, 8 threads: 83475 violations after the first pass (49 minutes; Metal2 shorts 35925 and spacing 13668), 47928 after the second, 46201 after the third, 7243 after the fourth (31 minutes; Metal2 shorts 3675 and spacing 2121) 4217 after the fifth (16 minutes) and 3350 after the sixth, 3258 of them within 250 x 150 um of the spine west of the tag channel's mouth"
31,2026-12-21,36b8c26,clock tree (trial),-0.443,-4.1,0.099,,,2866587,leaves over 400 um from their parent moved (through-bus output stage from 747 to 158 um) and branch buffers for both wr_ram B_CLK pins; make check-clocks passes: core_clk within 0.281 ns (0.338) and wr_ram1 B_CLK lead 0.807 ns (0.651); setup and hold unchanged
29,2026-12-21,36b8c26,scan shift (placed netlist),,,,,,,"make check-scan: all 8 chains shift on run 29's placed netlist (compile 11 s, shift 383 s)"
32,2026-12-21,36b8c26,clock tree,-0.443,-4.1,0.099,,,2866587,run 29's placement with the tree scripts of c41a0d0 at four threads; the same figures as run 31 at three threads
33,2026-12-21,36b8c26,placement repair,-0.512,-10.3,0.103,,,2660228,"placement density 0.50 instead of 0.60 on run 29's floorplan, as a fallback in case run 29's detailed route did not converge; HPWL 5.40 m against 4.99 m; not taken further"
32,2026-12-21,36b8c26,global route,,,,0,,,the new tree of run 32 routes globally with no overflow (8.82 m); the starting point for the next detailed route with the flow as committed
32,2026-12-21,36b8c26,detailed route (cut off),,,,,6217,,8 threads with the flow as committed: 82620 after the first pass; 47581 after the second; 46038 after the third; 6217 after the fourth; about 3269 during the fifth when the machine was shut down; no routed database
34,2026-12-21,36b8c26,global route (trial),,,,0,,,run 32's tree with half of Metal2 held back over x 1100-1425 um and y 1250-1500 um; 8.97 m; make check-channels passes; vertical Metal2 guides in the spine crossing 81700 um against 111500
34,2026-12-21,36b8c26,detailed route (cut off),,,,,43732,,6 threads beside run 32: 81098 after the first pass and 43732 after the second (run 32: 82620 and 47581); cut off by the shutdown
32,2026-12-21,36b8c26,sign-off size and gatesim,,,,,,,signoff --only size passes (58043 cells; 12402 registers); --only gatesim: all 12 bench runs pass on the synthesized netlist; the item errors for want of 6_final.odb
35,2026-12-21,c3742eb,placement repair,-0.007,,,,,2580640,make signoff from a clean checkout; WNS is the resizer's last line after the second setup repair (not measured by the later timer); 79895 cells
35,2026-12-21,c3742eb,clock tree,-0.443,-4.2,0.099,,,2837370,same tree and figures as run 32: worst the translator's active_usable; hold +0.182 slow and +0.099 fast; 1683 hold buffers
35,2026-12-21,c3742eb,global route,,,,0,,,Metal2 half reserved over the spine crossing (as run 34); 0 overflow after the second round of extra iterations; 8.97 m; Metal2 41.1% and Metal4 11.8% used
35,2026-12-21,c3742eb,detailed route (database lost),,,,,515,,8 threads; 81098 43732 41479 3690 1218 710 515 after passes 1 to 7 (2 h 04 min); 292 at ctx_ram1's south-east corner; 158 at the tag channel's west mouth; 51 in the east mouths; the flow's antenna loop could place none of its 290 diodes among the filler and the stage failed before writing 5_2_route.odb
35,2026-12-21,c3742eb,sign-off function checks,,,,,,,signoff --only lock design size bench coverage mutants --record: all pass; bench 16 of 16; coverage 97.1% lines 96.2% branches; mutants 26 of 30 and 17 of 20 (survivors 6 24 30 100 106 110 as before); 124641 cells synthesized
36,2026-12-21,22bd922,sign-off bench,,,,,,,signoff --only bench on the commit with the fill_starve runs: 16 of 16
37,2026-12-21,f072a6f,global route (trial),,,,0,,,run 35's tree with the Metal2 reserve widened to x 1100-1490 um and a second one below ctx_ram1's corner (x 880-1000 and y 1440-1505 um); no overflow; 9.05 m; Metal2 guide area -30% at the ctx_ram1 corner and -23% at the tag channel's mouth; a first try whose second region overlapped ctx_ram1 raised the router's Metal2 capacity above the layer's own (1356503 against 980732) and was stopped
36,2026-12-21,22bd922,sign-off coverage,,,,,,,signoff --only coverage with the fill_starve runs in the extra bench: passes; 97.1% lines and 96.2% branches
35,2026-12-21,394b5d6,detailed route (extracted),-5.058,-2676.9,-0.479,,515,,route saved before the antenna repair; extracted and timed outside the flow: 1553 setup endpoints; worst flush_parking to bank_address[21] through a nand4_1 on 0.228 pF; hold -0.227 slow and -0.479 fast at tag_ram0's address pins (SRAM clock 0.23 ns late)
35,2026-12-21,394b5d6,route repair (trial),,,,,,,flow/rxdma/route_repair.tcl on a copy of the saved route: RSZ-0074 at the first setup move (no global routes in memory); not in the flow
35,2026-12-21,394b5d6,detailed route,,,,,812,,resumed at the route with the antenna repair in the stage's hook: the first route repeated exactly (515); 290 diodes placed; antenna violations 132 to 12 nets; the incremental re-route ended at 812 violations after 41 minutes; stage 2 h 39 min
35,2026-12-21,3ca4bd3,sign-off structure and crossings,,,,,,,first run on a final database: structure failed on pcie_rd_addr[5:0] (tied to zero by the line alignment) and crossings on 3049 unlisted crossings; with the allow entry and seven crossing entries both pass (9 of 9 crossing items)
35,2026-12-21,6102f89,route analysis,,,,,,,routed wire of run 35 against each net's bounding box and its global-route guides (own script outside the repository): 7.13 m routed against 5.55 m of bounding boxes; 1274 nets more than 300 um over their box (a 432 um net at ctx_ram1's corner routed 2.9 mm); no net more than 1.5 times its guides plus 300 um; so the detours come from the global route around the channel ends and the placement estimate cannot see them; timing repair after the global route turned on
35,2026-12-21,6c26413,kit DRC (partial),,,,,,,signoff drc on run 35's GDS stopped by the session's end: NW.b1 774 and M2.b 3898 (3869 of them on the three lines where stacked SRAM pairs touch at y 348.9 1289.7 and 1518.4 um); M3.b to M5.b 19 and V4.b 1 near ctx_ram1's corner; front-end and five of six extra decks clean; the sixth unfinished; SRAMs set apart
38,2026-12-21,6c26413,global route,,,,1,,,make signoff on a clean checkout with 2 um between stacked SRAMs the wider Metal2 reserve and timing repair after the global route: the first global route kept one Metal5 tile at the tag channel's east mouth (x 2290 y 1375 um) one track over from iteration 15 to 30 and the stage failed (GRT-0116); stopped
35,2026-12-21,4663477,shift reset timing,,,,,,,own timing of run 35's final database with the flow's extraction at the slow corner: core_rst_n to the registers in shift -0.70 ns against 7.5 ns with the input delay at the registers' mean arrival (2.64 ns of tree latency added at the pin) and +1.94 ns with it at the clock edge; the shift constraints changed
39,2026-12-21,0a74699,global route,,,,2,,,"make signoff on a clean checkout with 7.2 um between stacked SRAMs: tree -0.265 ns setup and 1976 hold buffers (1683 in run 35); the tag channel now holds cells over 67% of its area (62% in run 35); the first global route kept 2 to 10 tiles one track over in the tag channel through 30 iterations and five rounds that dropped a clock net's non-default rule, and the stage failed (GRT-0116); resumed at the global route with 57bb6ce"
39,2026-12-22,57bb6ce,global route (resumed),-0.634,-4.5,,2,,,first route 2 tiles over in the tag channel and allowed on; the flow's repair on the router's parasitics: 482 buffers on 375 nets then setup -0.634 ns TNS -4.5 ns on 19 endpoints (router's estimate); its hold repair (1222 endpoints within 0.1 ns) reached TNS -1.0 ns in 480 passes and then made no progress for 40 minutes in the router's maze search of the tag channel; stopped
39,2026-12-22,28b654d,global route (resumed),,,,2,,,"repair moved to the project's own hook; the stage stopped before it with GRT-0116 in the flow's incremental route after its power recovery, which does not take GLOBAL_ROUTE_ARGS"
39,2026-12-22,e84742d,early sign-off,,,,,,,signoff --early on run 39's global placement with the changed shift constraints: lock constrained exceptions sdc pass (62247 timed endpoints)
35,2026-12-22,f6a0358,route repair (trial),-2.430,-1015.3,-0.327,,9253,,flow/rxdma/route_repair.tcl on a copy of run 35's route at four threads: from -5.017 ns setup (extracted) and 350 slew 217 capacitance violations to -2.430 ns and 75 and 28; hold +0.004 slow -0.327 fast; 18130 nets routed again and the router ended at 9253 violations against 812; 3 h 44 min; not in the flow
39,2026-12-22,e84742d,global route (resumed),,,,2,,,every router call allowed to go on: the first route again left two tiles over and the incremental route after the power recovery spent its time in overflow rounds (31 clock nets' non-default rules dropped); stopped before the repair hook
40,2026-12-22,3cf466b,global route (trial),-2.294,-18.9,,,,,"run 39's flow with a 50% partial placement blockage over the tag channel (not committed): tag channel cell area at global placement 24% against 46%; placement timing -2.479 ns and -2.294 ns after the tree, all on the tag compare into the SGL bank address (run 39: -0.045 and -0.265); the first global route had 9649 and 5025 tiles over after 5 and 10 iterations (run 39: 533 and 6); stopped"
39,2026-12-22,39a9f09,sign-off function checks,,,,,,,signoff --only design size bench coverage mutants --record (a clone at -j 3; lock from the main checkout): all pass; bench 16 of 16; coverage 97.1% lines 96.2% branches; mutants 27 of 30 and 17 of 20 (mutant 6 now caught; survivors 24 30 100 106 110); figures as before
41,2026-12-22,57fccbf,global route (trial),,,,0,,,run 39's tree with the double-spacing rule taken off the 176 gated clock sub-tree nets: no overflow after 15 iterations (run 39: two tiles over after 30 and five rule-dropping rounds); usage 953340 against 987175
41,2026-12-22,ac601f6,global route,-0.57,-12.63,,0,,,run 39's tree (0a74699 placement) with the committed global-route stage: no overflow; the flow's repair on the router's parasitics put 395 buffers on 299 nets (92 slew 15 fanout 193 capacitance) and took setup to -0.549 ns on 24 endpoints (tag compare into c5_way) and hold to -0.095 ns within its 0.1 ns margin (1080 endpoints at the start); stage report -0.57 ns TNS -12.63 ns; make check-channels: no overflow in 7 channels and their mouths; 28 min; detailed route started
35,2026-12-22,140094f,kit DRC,,,,,51,,"signoff --only drc on run 35's GDS run to its end (48 min at -j 4): OPEN with 51 errors outside the SRAMs (30 M2.b 3 M3.b 12 M4.b 1 M4.e 4 M5.b 1 V4.b) at ctx_ram1's corner and the tag channel's west mouth; density not checked; the SRAMs are black boxes to the check, so the 774 NW.b1 and 3869 M2.b errors where they touched are in the decks' reports only"
41,2026-12-22,ac601f6,detailed route,-2.093,-282.9,-0.061,0,73,,"run 41's global route routed in detail at eight threads (not from a clean checkout; the stage inputs equal the committed flow's): 53882 35658 35495 2840 395 155 73 violations after passes 1 to 7 in 1 h 08 min (run 35: 81098 to 515 in 2 h 04); the hook then found 133 antenna violations and placed 254 diodes, and its second route did not finish in the session; the route before the antenna repair extracted with the flow's rules and timed outside the sign-off command: setup -2.093 ns TNS -282.9 ns at the slow corner (run 35: -5.058 and -2676.9), hold +0.082 slow and -0.061 fast (run 35: -0.227 and -0.479), 133 slew and 67 capacitance violations (run 35: 350 and 217); worst setup into u_core.u_sgl_cache.bank_address[14] and the g_buffer clock gates"
41,2026-12-22,ac601f6,detailed route (antenna repair),,,,,99,,the route stage's hook placed 254 diodes for 133 antenna violations and routed again: 7340 1361 1102 162 136 120 99 violations in 18 min; stage 1 h 30 min; 12 nets (16 pins) still over the antenna rule (run 35: 812 violations and 12 nets)
41,2026-12-22,eca5131,sign-off (layout and timing groups),-2.833,-830.2,-0.038,0,,,run 41's route finished by hand (fill final database GDS); signoff run without drc and lvs: slack electrical antenna routing clocks open and constrained FAIL (scan_in[3] behind a hold delay cell; fixed in 6791d78 and timed again: constrained +3.47 ns); 25 rule violations and 7 shorts in one area; record 18
42,2026-12-22,eca5131,detailed route (stopped),-0.388,,0.099,,,,make signoff on a clean checkout; tree setup -0.388 ns hold +0.196 slow +0.099 fast; stopped in the detailed route when the fitted wire values landed
43,2026-12-22,90c968f,global route (trial),-1.50,-19.89,,0,,,run 41's tree with the fitted wire values (by hand): 492 buffers on 361 nets; setup -2.350 ns on 1780 endpoints before repair_timing and -1.269 ns on 34 after; 557 hold buffers; detailed route finished at six threads and not read; record 18
44,2026-12-22,f8141a3,detailed route,-0.74,-9.33,0.085,0,69,,make signoff on a clean checkout at eight threads: tree setup -0.189 ns hold +0.132 slow +0.085 fast; global route 389 buffers on 273 nets and setup -0.674 ns (stage report -0.74 ns TNS -9.33 ns); detailed route 36516 to 64 violations then 69 after the antenna repair; GDS written; lost with the machine during signoff run; record 18
41,2026-12-22,f8141a3,B0 ECO,,,,,369,,make b0-eco on run 41's final database: 27 cells added (5 flops 22 gates); 45 nets rerouted; 369 router violations in the block against A0's 99 (11 within 40 um of the arbiter); scan shift passes; make b0-handoff wrote every view
45,2026-12-22,f8141a3,sign-off (full),-1.230,-246.6,-0.024,0,2,,make signoff on a clean checkout at eight threads to GDS in 1 h 53 min; stages as run 44 (36516 to 64 router violations then 69 after the antenna repair); signoff run: LVS clean; open slack electrical antenna (12 nets) routing (3 Metal2 spacing) drc (2 M2.b) clocks (port skew 0.714 ns); record failed (run without --record); make check-clocks 5 misses (registers 0.365 ns after the mean; park_bank0/1 and 2/3 branch); check-channels check-scan check-xprop check-floorplan pass; record 18
45,2026-12-22,f8141a3,B0 sign-off,-1.230,-319.9,-0.025,,2,,make b0-eco on run 45 (27 cells; whole-block route) and signoff run signoff/rxdma_b0.toml: frozen equiv bench pass; routing 9 Metal2 shorts at the arbiter and 2 more; LVS 5 shorts; the rest as A0
46,2026-12-22,41e70e8,B0 ECO (held route),,,,,5,,B0 on run 45's final database with A0's wires held in a scratch session: 45 of 45 changed nets routed; 5 router markers in the block (2 within 40 um of the arbiter); no changed net over the antenna rule; scan shift passes; sign-off not run
47,2026-12-22,2f8b404,clock tree (trial),-0.179,-1.201,0.098,,,,tree on run 45's placement with the changed branch script (by hand): 15 late clock gates moved; registers within 0.271 ns of the mean (run 45: 0.365); make check-clocks 1 miss (park_bank3 0.247 ns fast; limit 0.25) against 5; 2049 hold buffers
46,2026-12-22,b3275ed,route repair (trial),-0.339,-4.378,0.069,,2,,flow/rxdma/route_repair.tcl on a copy of run 45's route at four threads (setup margin 0.3 ns): router's estimate -0.740 to -0.339 ns; slew and capacitance misses 26 and 23 to 5 and 0; 400 cells added 302 resized; 1761 nets routed again to 2 violations; then 24 antenna violations and the second route stopped with DRT-0352 (input route guides are congested); not extracted; not in the flow
48,2026-12-22,a801130,sign-off (full),-1.645,-296.3,-0.082,0,37,2916107,make signoff on a clean checkout at eight threads (GDS in about two hours): tree -0.179/+0.163/+0.098 and 2049 hold buffers; global route -0.865 on the estimate with 31 slew and 21 capacitance misses; route 37 violations and 11 antenna nets; check-clocks 1 miss (park_bank3 0.247 ns fast); A0 sign-off FAIL: lvs 4 shorts; drc clean; goals pass; open slack electrical antenna routing clocks; unscaled own extraction -1.022
49,2026-12-22,a801130,hold repair (trial),,,,,,,run 48's tree with its hold buffers removed and hold repaired again at 0.1 ns on data and SRAM pins and 0.03 ns on scan input pins: 1456 buffers (2049 at 0.1 ns everywhere); without any buffer 334 scan pins and 5 D pins fail hold
50,2026-12-22,12457bb,route repair (trial),-1.588,-44.1,-0.091,,7,,make route-repair (one round) on run 48's route at four threads with unscaled wire values: estimate -0.865 to -0.644 before legalization and -1.647 after it; 2115 nets routed again to 7 violations; unscaled extraction -1.588; antenna session 86 diodes then DRT-1010 non-orthogonal wires on 36 nets: stopped
50b,2026-12-22,12457bb,route repair (trial),-0.814,-21.1,-0.085,,4,,two repair rounds on run 48's route: estimate -0.636 after the second legalization; 3428 nets routed again to 4 violations; unscaled extraction -0.814 (run 48 -1.022 on the same extraction)
51,2026-12-22,cbac413,clock tree (trial),-0.179,-1.282,0.030,,,2838533,run 48's placement with the scan input hold margin of 0.03 ns: 1385 hold buffers (2049); setup as run 48
52,2026-12-22,cbac413,global route (trial),-1.744,,,0,,,trial 51's tree with a design repair after the global route's timing repair: fanout buffers (buf_1) on the fill_beat enables took the line-buffer gate paths from about -0.62 to -1.744
52b,2026-12-22,cbac413,global route (trial),-0.491,,,0,,2904402,as trial 52 with setup repaired once more after the design repair: -0.620 before the hook and -0.491 after; 8 slew and 7 capacitance misses (run 48: -0.865 with 31 and 21)
53,2026-12-22,12457bb,clock tree (trial),-0.695,-6.09,0.029,,,,run 48's placement with scaled wire values and two sites of padding beside clock gates and buf_16: coalescer slot window still 1468 of 1575 um2 of cells; padding taken out (eb1ba40)
48,2026-12-22,a801130,B0 sign-off,-1.645,-374.2,-0.082,,,,make b0-eco on run 48 (27 cells; A0 wires held; 16 markers) and signoff run signoff/rxdma_b0.toml --record by hand after a pending-row error: SIGNOFF FAIL 22 pass; drc clean (row removed); frozen equiv bench goals pass; open: routing (A0 9 shorts + 1 ECO short at clknet_arbiter_0) lvs 5 shorts slack antenna clocks electrical
54,2026-12-22,6602fbc,clock tree (stopped),-1.590,-20.574,0.030,,,2862951,make signoff on a clean checkout at eight threads; tree -1.590 (queue_count to active_pinned through 13 cells) and 891 hold buffers; stopped at the global route to start run 55 with the RTL and tree changes
55,2026-12-22,9c3f978,clock tree (trial),-0.719,-5.261,0.030,,,2860498,run 48's placement with clock gates spread after the tree (cts_spread.tcl at 25 um): 63 of 94 gates moved; coalescer slot window 76% -> 60% of cells; make check-clocks passes both corners
56,2026-12-22,9c3f978,clock tree (trial),-0.402,-5.983,0.030,,,2876383,as trial 55 with SRAM clock wires and long leaves measured round the channels: 13 of 18 SRAM pins buffered (reach over 600 um); SRAM leads 0.72 to 0.87 ns slow and 0.27 to 0.37 ns fast; 1322 hold buffers; check-clocks passes
57,2026-12-23,85028e4,placement,-0.319,-3.588,0.093,,,2681770,make signoff on a clean checkout at eight threads; worst the tag compare to sgl_bank0 A_ADDR[7]
57,2026-12-23,85028e4,clock tree,-0.739,-119.048,0.029,,,2889953,coalescer input_mask to descriptor (33 cells); fc_rx_valid to the intake window registers -0.702 (new with ac618f5); 1401 hold buffers; check-clocks 2 misses (park_bank0 0.617 and wr_ram0 B_CLK 0.693 ns slow)
57,2026-12-23,85028e4,global route (stopped),-1.375,-252.3,,,,,before repair -2.466 (bank_address) then parking fetch_line -1.944 and entry_line -1.399; stage's antenna repair (12 jumpers 132 diodes) left no global route: EST-0005; no 5_1_grt.odb
57b,2026-12-23,7e45d54,global route (stopped),-3.851,,,1,,,run 57's tree again with antennas in grt_repair.tcl: stage report -1.66; grt_repair setup repair -1.470 then legalization and incremental route with congestion (1 track over at x 2290 um) -3.851; antenna repair's route GRT-0232
58,2026-12-23,84c6008,placement (trial),-0.893,-13.003,0.093,,,2690058,registered park request; six threads; outline still sized from utilization; worst translator park_offset increment
58,2026-12-23,84c6008,clock tree (trial),-1.206,-37.520,0.030,,,2892921,TNS -37.5 against run 57's -119.0
58,2026-12-23,84c6008,global route (stopped),-1.535,-82.9,,,,,before repair -1.929 (TNS -242.8; 1454 endpoints) against run 57's -2.466 (-442.3; 2139); no parking path among the worst; stage report -1.60; second repair stopped with GRT-0229 (edge usage 65535)
58b,2026-12-23,89ee5cf,global route (trial),-1.618,,,0,,,trial 58's tree; stage repairs then diode antenna repair only (590 diodes; 0 antenna violations); 7 slew 8 cap left; check-channels no overflow; detailed route 37058 violations after its second pass when the session ended
59,2026-12-23,199a9a5,placement (trial),-0.861,-4.515,0.095,,,2688233,current RTL and frozen outline (die 2609.87 x 1869.17); six threads; tag to bank +0.013; worst tag_ram1 to c5_way
59,2026-12-23,199a9a5,clock tree (trial),-1.612,-115.339,0.030,,,2889051,SRAM reads lead (tag_ram1 to c5_way); check-clocks 5 misses (sgl_bank2 0.652 tag_ram1 0.647 wr_ram0/1 A 0.689/0.685 slow; register 0.306); 930 hold buffers; no fc_rx_valid path among the worst
60,2026-12-23,0dff37b,placement,-0.861,-4.515,0.095,,,2688233,clean make signoff at eight threads; placement and tree equal to trial 59's
60,2026-12-23,0dff37b,clock tree,-1.612,-115.339,0.030,,,2889051,equal to trial 59 (check-clocks 5 misses)
60,2026-12-23,0dff37b,global route (stopped in detailed route),-1.799,-65.9,,0,,2928095,setup repair -1.786 (TNS -73.9); 1437 hold buffers in all; antennas 0 after 567 diodes; detailed route stopped by intent in its third pass (36771 violations after the second) once run 61's tree was better
61,2026-12-23,c68e4a0,placement,-0.186,-1.109,0.095,,,2716405,clean checkout; slew limit 1.0 ns and capacitance margin 20%; six threads to the tree; 12725 repair buffers against 11167; tag to bank -0.018
61,2026-12-23,c68e4a0,clock tree,-0.749,-22.889,0.030,,,2919293,SRAM branch retried until the mean settles; check-clocks 1 miss (core_clk register 0.307 from the mean); every SRAM lead passes both corners; 1037 hold buffers
61,2026-12-23,c68e4a0,global route,-1.275,-26.1,,44,,2961565,eight threads from here; setup repair -0.994 (TNS -7.0); hold repair to -1.405; 737 diodes; check-channels fails on the tag channel and its mouths only (44 in all; channel Metal3 24 Metal5 16)
63,2026-12-23,c68e4a0+,placement (trial; stopped),-2.652,-15.279,0.108,,,2714297,tag channel held to 50% cell area by a partial blockage; tag to bank -1.735; not taken
62,2026-12-23,c68e4a0+,clock tree (trial),-0.520,-38.842,0.025,,,2925495,run 61's placement; early gated sub-trees hung later as well as late ones; core_clk register 0.410 from the mean; 1380 hold buffers; not taken
61,2026-12-23,c68e4a0,sign-off,-1.347,-11.22,-0.260,44,27,1741300,extracted; 34 endpoints miss setup; hold 162 endpoints fast; port register skew passes (0.322); antennas 0; 33 router shorts and 16 LVS shorts at the tag channel's west mouth; constrained fails on 4 scan outputs (fixed in 648dc18); make b0-eco stopped (no B0 database)
64,2026-12-23,c68e4a0+,clock tree (trial),-0.647,-17.414,0.028,,,2925382,run 61's placement; tag RAMs aimed at 0.86 ns lead and SGL banks at 0.74; check-clocks 9 misses (sgl_bank0/1 0.227/0.229 fast; sgl_bank2 0.906 slow); global route -0.78 (TNS -10.3) against run 61 -1.40; tag channel over as in run 61; not taken
61r,2026-12-23,c68e4a0,routed-block repair (trial),-4.537,-83.654,-0.149,,,,make route-repair on run 61's filled database; the repair met -1.256 (TNS -16.9) and each legalization undid it (-14.266 after the first); not in the flow
65,2026-12-24,4ed323f,clock tree (stopped),,,,,,,clean checkout of 4ed323f with eight threads; stopped in the tree by intent once trial 66 and run 67 covered it (the machine had been replaced and held no database)
66,2026-12-24,4ed323f+,placement (trial),0.002,0.0,,,,2641077,run 65's resized placement; tag RAM lead 1.0 ns and SGL banks 0.8 ns at the slow corner (latency at placement and tree targets); the tag RAMs share no tree net with other SRAMs
66,2026-12-24,4ed323f+,clock tree (trial),-0.400,-7.9,,,,2895075,tag leads 0.979/0.983 slow and 0.421/0.423 fast; SGL banks 0.789 to 0.868 slow; check-clocks 1 miss (core_clk register 0.314 from the mean); 377 hold buffers
66,2026-12-24,4ed323f+,global route (trial),-0.594,-9.4,0.030,30,,2961055,setup repair -1.489 to -0.591 and hold repair left it there; 350 hold buffers (727 in all against 1387 in run 61); check-channels: tag channel over by 30 (Metal3 14 Metal5 9 Metal2 2 and 5 at the west mouth); 108 request-FIFO and 34 completion-FIFO flops and 520 tie cells of the tag RAMs' constant pins in that channel
67,2026-12-24,5b332b9+,placement,-0.076,-0.2,,,,2672123,RTL with the seven functional fixes and read ahead of 6077d7a; tag lead as e68f38e; eight threads from a copy of the working tree
67,2026-12-24,5b332b9+,clock tree,-0.423,-43.7,,,,2929927,tag leads 1.036/1.032 slow and 0.460/0.456 fast; SGL banks 0.715 to 0.816 slow; check-clocks 1 miss (core_clk register 0.323 from the mean)
67,2026-12-24,5b332b9+,global route,-0.850,-42.4,0.000,0,,2996725,before the stage's repair -3.127 (bank_address); setup repair to -0.496 and back to -0.850 after hold repair and legalization; no channel overflow; worst paths coalescer input_mask to g_slot last (-0.85) and translator host_high_pending to active_host (-0.69) each through a series of about 50 single-load rebuffer cells left by the stage's setup repair; intake window registers -0.54
68,2026-12-24,5b332b9+,placement (trial; failed),,,,,,,run 67's netlist with the request FIFO held to a region at the tag channel's east mouth; detailed placement failed its region check in three tries (fence over the strip: 19 pin buffers unplaced; fence 150 by 250 um: 12 cells outside; guide 200 by 350 um: 3 cells outside); not taken
69,2026-12-24,a421924+,global route (trial),-2.811,,0.000,,,,run 67's tree; the 185 rebuffer cells in series of four or more taken out after the stage's repairs and the touched nets routed again; -0.850 before and -3.411 after; the same classes lead after (translator active_host -2.81 and coalescer descriptor -2.74 on the final estimate); not taken
70,2026-12-24,40faed5+,floorplan (trial),,,,,,2469966,"RTL of 40faed5; each tie cell shared by eight tied pins in name order (1,427 tie cells in place of 11,311); starting utilization 51.71% in the frozen outline against 53.21%"
72,2026-12-24,40faed5+,global route (trial),-0.651,-39.3,,0,,,run 67's routed database; the 185 rebuffer cells in series of four or more taken out and the whole block routed again from scratch (not incrementally); no net loops; worst translator active_host[63] (ripple of the 32-bit increment) and intake first_data from park_token
73,2026-12-24,40faed5+,global route (trial),-0.481,-8.0,0.023,0,,,trial 72 then setup repair by sizing and pin swaps only (-0.498 on the incremental estimate); legalized and routed again from scratch; hold on the slow corner only
74,2026-12-24,eab583d+,placement (trial),-0.532,-2.9,0.093,,,2649788,ABC's delay script in place of its area script (ABC_AREA 0); starting utilization 51.52% against 51.71%; worst the tag compare (tag_ram1 to c5_way) through nand4 and nor4 cells against -0.191 (park_token to park_context) with the area script on the same RTL; not taken
75,2026-12-24,b77fa19,global route (trial),-0.575,-11.1,-0.050,0,,,run 67's routed database through the post-route script of b77fa19 (series out; full route; sizing-only setup repair; hold repair; legalization; full route; antenna diodes); 238 slew violations on the estimate against 63; taken
76,2026-12-24,b77fa19+,global route (trial),-0.628,-18.0,-0.070,0,,,as trial 75 with a slew and capacitance repair after the first full route and a hold repair and full route after the last; 341 slew violations; not taken
77,2026-12-24,b77fa19+,global route (trial),-1.342,-199.0,0.030,0,,,as trial 75 with a slew and capacitance repair and a hold repair on the last route and an incremental route of their nets; loops again; not taken
71,2026-12-24,eab583d/b77fa19,detailed route,-1.313,-209.0,0.028,1396,911,,"make signoff on a clean checkout of eab583d, moved to b77fa19 during its global route before the post-route script was read; placement -0.191 (TNS -5.1), tree -0.686 (TNS -120.7); the first global route already 703 over (Metal4 427); post-route script: 110 series cells out, routed again -1.296 (934 over), last route -1.346 (1,396 over, Metal4 761), after antennas -1.313 with 425 slew and 9 capacitance violations; detailed route stopped at its sixth iteration with 911 violations, most in the tag channel and east wing between y 1,300 and 1,500 um; the antenna rounds rose to 2,131 and the run ended with the session"
78,2026-12-24,eab583d,detailed route (trial),-1.141,-226.1,-0.387,703,2072,,"run 71's tree with the post-route script of eab583d (the stage's own repairs on the incremental route, then antenna diodes): -1.381 before the diodes, -1.141 after, hold -0.387 on the estimate; detailed route at 2,072 violations in its antenna rounds when the session ended"
80,2026-12-24,eab583d+,detailed route (trial),-1.196,-9.1,0.084,30,21,,"ABC's delay script with sg13g2_nand4_1 and sg13g2_nor4_1 kept out of the mapping; starting utilization 51.65%; placement -0.179 (TNS -2.1) against -0.191 (-5.1) with the area script (run 71) and -0.532 (-2.9) with the delay script alone (trial 74); tree -0.637 (TNS -4.3) against run 71's -0.686 (-120.7); first global route 0 overflow against run 71's 703; post-route script of b77fa19: routed again -0.991, sizing repair -0.910, last route -1.199, 197 slew and 5 capacitance violations; worst tag_ram1 to sgl_bank0 A_ADDR[7], then reset_drops from fc_rx_keep; its detailed route, with the old limit of iteration 6, ended at 16 violations against run 71's 911, and its three antenna rounds at 21 with no net over the antenna rule; taken (ABC_AREA 0 and the two cells as dont-use)"
81,2026-12-24,eab583d/b77fa19,sign-off (trial),-1.584,-113.1,-0.022,,137,,"run 71's detailed route before its antenna rounds (skipped), then finishing, own checks, hand-off and the A0 sign-off: SIGNOFF FAIL, 20 passed; failed antenna (75 nets) and constrained (its pending row had nothing left); open routing (920 router violations, 230 shorts), drc (137), lvs (54 shorts), slack (setup -1.584 on 422 endpoints, fetch_line to park_line_equal_q; shift -0.783; hold -0.022 fast), clocks (typical slew 507.1 ps on 5 pins; port skew 0.359 passes), electrical; IR 0.176%"
82,2026-12-24,ba96dca+,global route (trial),-1.303,-23.7,0.053,26,,,"trial 80's tree with the post-route script of eab583d (the stage's repairs on the incremental route, then antenna diodes): against -1.196 (TNS -9.1) with the script of b77fa19 on the same tree; tag channel over by 26; not taken"
81,2026-12-24,eab583d/b77fa19,B0 sign-off (trial),-2.441,-307.1,-0.023,,138,,"make b0-eco and B0's checks and sign-off on trial 81's routed A0: 73 cells added, 126 nets routed with A0's wires held; frozen, equiv, structure, cells, clock leaf and scan pass; SIGNOFF FAIL rxdma_b0, 22 passed; failed drc (A0's 137 markers and one at the ECO); open routing (924), antenna, lvs (56 shorts), slack (fc_rx_sof through eleven unsized ECO cells to fc_rx_ready, -2.441 on 846 endpoints), clocks, electrical"
83,2026-12-24,4a0d4f8,tree (stopped),-0.265,-14.6,0.102,,,2710071,"make signoff on a clean checkout of 4a0d4f8 (read-ahead window and coalescer eviction, ABC's delay script, route limit 16): starting utilization 52.55%; placement worst park_token[52] to park_context; stopped in the tree stage when 2117a64 changed the RTL again"
84,2026-12-24,cab0f68/4d0d0fa,sign-off,-1.055,-54.4,-0.159,82,0,2975230,"make signoff on a clean checkout of cab0f68 (the function of the present RTL), taken on from its tree database after a session stop, checkout moved to 4d0d0fa before the B0 steps: starting utilization 52.72%; placement -0.197 (TNS -0.8); tree -1.069 (TNS -147.9), park_token[52] into park_context and fc_rx_valid into reset_drops; global route: first route 0 over, -1.178 with 212 slew misses and the tag channel over by 82 after the repairs; detailed route 0 violations at iteration 11, two antenna rounds to 0 nets over the rule and 4 violations; finish -0.685; A0 SIGNOFF FAIL, 19 passed; failed antenna and drc only on their stale pending rows (both pass); open routing (2 violations, one Metal4 short of VDD with a clock net), lvs (that short), slack (setup -1.055 on 261 endpoints, park_token[52] to park_context[38]; shift passes; hold -0.159 fast on 62 SGL line buffer scan pins), clocks (typical slew 392.1 ps on 13 pins; port skew 0.337 passes), electrical (91 slew, 6 capacitance, 5 fanout pins at the slow corner), mutants and coverage (entry_rate); IR 0.200%; bench 16/16, gatesim 24/24"
85,2026-12-24,d4cd009,B0 ECO (trial),-1.585,-113.3,-0.022,,,,"the ECO of d4cd009 (new gates placed beside their connections, A0 nets read by new gates buffered, new gates sized with every A0 cell dont-touch) on trial 81's routed A0: 119 cells added, none moved; sign-off slack, frozen and equiv: setup -1.585 on 425 endpoints as A0's -1.584 on 422, fc_rx_ready -0.354 (A0 +0.098) through an unsized buf_1; held route 1 marker in its area; make b0-check-cells, b0-check-frozen, b0-check-clock and check-scan pass; DRC, LVS, routing, antenna, gatesim and bench not rerun"
86,2026-12-24,7e3cded,B0 ECO (trial),-1.584,-113.3,,,,,"the ECO of 7e3cded (the patch matches start_ok's A0 net by a SAT proof with the new wait counter at zero and gates it with the stall in front of A0's cone; no buffer on an A0 net left without A0 loads) on trial 81's routed A0: 32 cells added (119 in trial 85), patch 21 gates; sign-off slack, frozen and equiv: setup -1.584 on 424 endpoints as A0's, fc_rx_ready +0.098 as A0's (trial 85 -0.354), 75 endpoints more than 20 ps slower than A0 (791 in trial 85), lookup_stall D 0.79 ns slower with 3.87 ns left; frozen 9 of 9, equiv 6 of 6; make b0-check-cells, b0-check-frozen, b0-check-clock and check-scan pass, and their fault targets fail; DRC, LVS, routing, antenna, gatesim and bench not rerun"
87,2026-12-24,fd16657,tree (trial),-0.303,-1.5,0.134,,,2921093,"synthesis, placement and tree of the RTL with the translator's emit and step decisions per payload source (2c50256, f448816) and the flush's input terms of the reset drop count applied a cycle later (fd16657), three threads: placement -0.053 (TNS -0.4); tree -0.303 against run 84's -1.069 (TNS -147.9); reset_drops no longer among the failing endpoints, translator endpoints down to -0.057; worst now the entry cover sum into event_drop_sgl_end with 0.56 ns of clock skew"
88,2026-12-24,b517877,tree (trial),-0.315,-2.3,0.140,,,2915147,"as trial 87 with the host address and bytes left on a load enable of their own and a replay-flag copy for the context (b517877): placement -0.066 (TNS -0.2); tree -0.315; the translator's only listed endpoint remaining_small_q -0.047; worst now tag_ram1 into c5_way, c5_hit and the SGL bank address (-0.315 to -0.087) and the coalescer's descriptor (-0.077); 107 slew and capacitance pins after the tree (run 84: 88)"
89,2026-12-24,7fe9a59,detailed route (stopped),-2.474,,,2098,895,2915147,"make signoff on a clean checkout of 7fe9a59 (the present RTL with the timing restructures): placement -0.066 (TNS -0.2) and tree -0.315 (TNS -2.3), equal to trial 88 at eight threads; first global route 1 over; first setup repair from -2.163 (word_address[60]) to -0.868 on c5_way, 25 failing endpoints, TNS -8.5; the post-route script took 39 rebuffer cells out and routed again 852 over at -0.923, and after its repairs 2,098 over, 373 slew and 25 capacitance misses, -0.972, and -2.474 after the antenna diodes; make check-channels: tag channel over by 24, 51, 55 and 93 on Metal2 to Metal5 and its west mouth by up to 24 (run 84: 82 over in all); detailed route taken on from the global route at six threads and stopped after iteration 8 (67149 28061 25879 2508 1249 1156 1021 979 895 violations; at iteration 5, 824 of 1,156 on Metal4, at the tag channel's west end and over the tag RAMs); a global route from scratch of the final database read -1.221 with 105 nets over the antenna rule"
84,2026-12-24,4d0d0fa,B0 sign-off,-1.054,-54.9,-0.160,,0,,"make b0-eco (patch of 7e3cded) and B0's checks and sign-off on run 84's routed A0: 36 cells added, patch proved (0 of 264 points differ), 51 nets routed with A0's wires held; b0-check-cells, -clock, -frozen, check-scan pass; SIGNOFF FAIL rxdma_b0, 20 passed; failed antenna and drc only on stale pending rows (both pass); open routing and lvs (A0's Metal4 short and one ECO Metal2 short, net3625 with wait_count[3]), slack (setup -1.054 on 267 endpoints as A0; hold -0.160 fast on 66), clocks (typical slew 392.2 ps), electrical, mutants and coverage (entry_rate)"
90,2026-12-25,b0fbd88+5cddf57,placement (trial),-0.091,-0.4,0.112,,,,"synthesis, floorplan and placement of b0fbd88 with 5cddf57 merged (queue head forward, next entry in activation), three threads: worst the translator's step and state paths, near run 89's -0.066"
91,2026-12-25,b0fbd88+0fd3f4a,floorplan (trial),,,,,,,"synthesis and floorplan of b0fbd88 with the host words across entries (0fd3f4a): design area 2,534,786 um2, 53.07%, over the floorplan check's 53%"
92,2026-12-25,6ec0ee2,placement (trial),-0.483,-0.9,0.093,,,,"synthesis, floorplan and placement of 6ec0ee2 (all four mends), four threads: make check-floorplan FAIL utilization 53.02%; one failing path, ahead_read[0] through the continuity compare into span_ready (-0.483), every other above -0.05"
93,2026-12-25,c184021,floorplan (trial),,,,,,,"synthesis and floorplan of c184021 (held context trimmed, one-hot read place): make check-floorplan PASS utilization 52.87% (1,300,259 um2 of cells)"
94,2026-12-25,2a6d643,placement (trial),-0.046,-0.2,0.105,,,,"synthesis, floorplan and placement of 6ec0ee2 with the one-hot read place (2a6d643), three threads: span_ready +0.092; worst ahead_place[1] into step_start[31]"
95,2026-12-25,1f47b49,antenna rounds (stopped),-0.302,,0.128,20,0,,"make signoff on a clean checkout of 1f47b49 (the RTL mends of record 29 up to the one-hot read place, and the global route from scratch after a costly antenna repair), eight threads: placement -0.054 (TNS -0.135); tree -0.035 (TNS -0.181), hold +0.128 slow, +0.029 fast; first global route 0 over, routed again by grt_repair.tcl 13 over at -0.440, 20 over with 152 slew and no capacitance misses at -0.302 after the repairs, unchanged after the antenna repair; detailed route 0 violations at iteration 12 (61172 26376 25358 1163 201 182 172 146 92 37 18 18 0); antenna rounds started Stopped at the session end in its antenna rounds; its build folder was lost."
96,2026-12-25,41ea31e,tree (stopped),-0.036,-0.3,0.093,,,,"make signoff on a clean checkout of 41ea31e (run 95's RTL with one entry kept for the exchange that left, the one-hot read place following the window base and the context's zero field cleared; starting utilization 52.87%), eight threads, beside run 95: placement -0.036 (TNS -0.346), hold +0.111 slow, +0.093 fast Stopped at the session end in its tree; its build folder was lost."
97,2026-12-26,6396e33,synthesis (stopped),,,,,,,"make signoff on a clean checkout of 6396e33, stopped in synthesis once the hold fix's settings were found to be locals of the flow's hook procedure, which stops the detailed-route step (record 30)"
98,2026-12-26,7709303,sign-off,-0.707,-4.32,0.020,0,0,2971133,"make signoff on a clean checkout of 7709303 (the RTL of 41ea31e; the hold fix's settings global), eight threads: placement -0.016; tree -0.303 (TNS -1.0); global route without overflow, after the repairs too (make check-channels), -0.611 after antennas, 101 slew and 2 capacitance misses; detailed route 0 violations at iteration 12; antenna rounds 7 nets then 0; hold fix 35 delay cells, fast hold -0.033 on 16 endpoints to +0.020; GDS after 4 h 29 min; A0 sign-off: setup, electrical, typical clock slew, mutants and coverage open, routing and lvs failed only on stale pending rows, DRC clean and every other check passes; B0 not finished at this row"
98,2026-12-26,7709303,B0 sign-off,-0.706,-4.32,0.020,,0,,"make b0-eco and B0's checks in run 98's make signoff on its routed A0: patch proved (0 of 266 points differ), 31 cells added, 44 nets routed with A0's wires held, no router violation; check-scan, b0-check-cells, b0-check-clock, b0-check-frozen and the fault targets pass; b0-patch-fault failed on the old step order and passes after b0-eco; B0 sign-off: routing and LVS find nothing, hold passes, setup as A0; DRC clean; SIGNOFF FAIL only on the stale routing and lvs rows, the rest open on pending rows"
99,2026-12-27,bc0d609,clock tree,-0.273,-1.313,0.030,,,2999670,"the RTL with the hit-rate mends (every one but 1f9c260 and f04f740) in the frozen outline, eight threads beside other work: placement -0.086 (TNS -0.168), tree -0.273 (TNS -1.313), worst path into the PCIe reader's stale register; an earlier attempt on 91c1069 stopped after placement (-0.059, TNS -0.448) when its RTL changed under it (record 31)"
100,2026-12-27,c6c975c,floorplan,,,,,,,"make floorplan and check-floorplan of the mended RTL: starting utilization 54.36% in the frozen outline (1,371,568 um2 of cells), against 52.87% on 41ea31e; listed as a miss (record 31)"
101,2026-12-27,1f1ddf0,floorplan,,,,,,,"make floorplan and check-floorplan of the mended RTL with the lead-read and window changes: starting utilization 54.41% (1,373,965 um2 of cells); listed as a miss (record 31)"
