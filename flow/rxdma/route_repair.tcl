# Design and timing repair on the routed block

set ::clock_tree_built 1
source $::env(RXDMA_SDC)
set_propagated_clock [all_clocks]

proc route_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "route_repair %-7s %s setup %s hold %s setup_tns %s" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]]
  }
  puts [format "route_repair %-7s slew violations %d capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Global route again
# The resizer estimates every net that it changes from the global route, so
# the route is rebuilt from the guides in the database. This build refuses
# both the router and the resizer once extracted parasitics are read
# (EST-0104), so the repair works on the global route's estimate, which read
# -3.648 ns where extraction read -5.017 ns on run 35's route. The setup
# margin covers that difference on the worst paths. The filler comes out
# first so that resized and new cells find room. Removing cells after the
# estimate leaves it inconsistent (EST-0104).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route
estimate_parasitics -global_routing
route_slack before

# Cells before the repair
set block [ord::get_db_block]
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair
# The margins are given here because the route stage does not carry the
# placement settings. As in the flow's own repair after the global route,
# the resizer routes the nets that it changes as it goes, and the
# incremental route is opened only for legalization.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(RXDMA_ROUTE_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental

# Only new and resized cells move in legalization, so that the wires of
# every other cell stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A net on a cell that is new, resized, moved or connected anew loses its
# wire, and so do the nets of a removed buffer.
set ::touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net_name [lindex $state 3] {
    if {$net_name ne ""} { touch [$block findNet $net_name] }
  }
}
puts "route_repair: [dict size $::touched] nets to route again, $removed cells removed"
dict for {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_end.rpt

# Route the changed nets
filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args

remove_fillers
if {[repair_antennas]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Result
define_process_corner -ext_model_index 0 X
extract 5_3_route_repaired
route_slack after
