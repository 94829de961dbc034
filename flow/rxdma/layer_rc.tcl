# Wire parasitics for the estimates, fitted to the kit's extraction of this block

# Capacitance per layer is the least-squares fit of extracted total
# capacitance against routed length per layer, over the 38,148 signal nets of
# 20 um or more of run 41's route (R2 0.965), with coupling counted as ground.
# The platform's Metal5 value (0.0857 fF/um) is about an isolated wire's, but
# 56% of a Metal5 net's capacitance here is to its neighbours, so the repair
# after the global route saw 0.3 to 0.57 of the load on the long Metal5 nets
# that carry the worst paths (record 18).
#
#   layer    routed mm   fit fF/um   platform fF/um
#   Metal2     1,560       0.157        0.169
#   Metal3     2,542       0.206        0.183
#   Metal4     1,006       0.164        0.166
#   Metal5       974       0.188        0.086
#
# Resistance is fitted to length and via counts together (R2 1.000). Every
# layer lands on 0.44 Ohm/um and every via on 20 Ohm, the extraction rules'
# values, where the platform has 0.63 to 2.54 Ohm/um and 2 Ohm per via.

# Metal1 carries no signal route in this block
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10

set_layer_rc -layer Metal2 -resistance 4.374E-04 -capacitance 1.567E-04
set_layer_rc -layer Metal3 -resistance 4.414E-04 -capacitance 2.056E-04
set_layer_rc -layer Metal4 -resistance 4.335E-04 -capacitance 1.641E-04
set_layer_rc -layer Metal5 -resistance 4.401E-04 -capacitance 1.876E-04

# Placement estimate, the averages per routed um with vias included
set_wire_rc -signal -resistance 2.046E-03 -capacitance 1.870E-04
set_wire_rc -clock -resistance 2.086E-03 -capacitance 1.860E-04

set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2

# TopMetal1 carries only the grid
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
