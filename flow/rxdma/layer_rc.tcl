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

# Capacitance by corner
# The sign-off times its slow corner on the kit's extraction with every
# capacitance scaled by 1.12, and its fast corner by 0.88 (the C_UNIT of its
# SPEF files in run 48); resistance is not scaled. The fit above is to the
# unscaled extraction, so each corner gets its own scale. Without it, run
# 48 read -1.022 ns on its own extraction and -1.645 ns in the sign-off.
proc layer_values {scale args} {
  # Metal1 carries no signal route in this block
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10 {*}$args

  set_layer_rc -layer Metal2 -resistance 4.374E-04 -capacitance [expr {1.567E-04 * $scale}] {*}$args
  set_layer_rc -layer Metal3 -resistance 4.414E-04 -capacitance [expr {2.056E-04 * $scale}] {*}$args
  set_layer_rc -layer Metal4 -resistance 4.335E-04 -capacitance [expr {1.641E-04 * $scale}] {*}$args
  set_layer_rc -layer Metal5 -resistance 4.401E-04 -capacitance [expr {1.876E-04 * $scale}] {*}$args

  # Placement estimate, the averages per routed um with vias included
  set_wire_rc -signal -resistance 2.046E-03 -capacitance [expr {1.870E-04 * $scale}] {*}$args
  set_wire_rc -clock -resistance 2.086E-03 -capacitance [expr {1.860E-04 * $scale}] {*}$args
}

# A session with one library corner has a single scene, which takes the
# scale of the corner it checks.
set corner_scales {slow 1.12 fast 0.88}
set scenes 0
dict for {corner scale} $corner_scales {
  if {[sta::find_scene $corner] ne "NULL"} {
    layer_values $scale -corner $corner
    incr scenes
  }
}
if {$scenes == 0} {
  set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
  layer_values [dict get $corner_scales $corner]
}

set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2

# TopMetal1 carries only the grid
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
