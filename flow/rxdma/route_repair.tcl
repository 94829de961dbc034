# Timing repair on the routed block, from extracted parasitics

# The tree's repair works on placement estimates, and the routed wires move
# slack by some tenths of a nanosecond either way. The routed block is
# extracted and repaired at both corners, and only the nets of cells that
# the repair changed are routed again.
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
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Extraction
define_process_corner -ext_model_index 0 X
extract 5_2_route_before_repair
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
# Fillers come out so that resized and new cells find room, and the global
# route is kept incremental so that it follows the new cells. The margins are
# given here because the route stage does not carry the placement settings.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose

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
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}

# Result
extract 5_2_route_after_repair
route_slack after
