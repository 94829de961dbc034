# Design and timing repair on the routed block

set ::clock_tree_built 1
source $::env(RXDMA_SDC)
set_propagated_clock [all_clocks]

# The database does not keep the kit's dont-use list, so it is set again.
set_dont_use $::env(DONT_USE_CELLS)

proc route_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "route_repair %-9s %s setup %s hold %s setup_tns %s" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]]
  }
  puts [format "route_repair %-9s slew violations %d capacitance violations %d" $label \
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
# (EST-0104), so the repair works on the global route's estimate. With the
# fitted layer values that estimate read -1.872 ns on run 41's route where
# extraction read -2.093 ns, and the setup margin covers that difference.
# The filler comes out first so that resized and new cells find room.
# Removing cells after the estimate leaves it inconsistent (EST-0104).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route
estimate_parasitics -global_routing
route_slack before

# Cells and nets before the repair
set block [ord::get_db_block]

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terminals [$bterm getName]
  }
  return [lsort $terminals]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_terminals $net]
}

# Copy of the wires
# The global router destroys the wire of every net that the resizer marks,
# trial moves that it takes back included, so each wire is copied into the
# net's global wire, which the router leaves alone. Wires taken off their
# nets instead still count as blockage, and the repair stopped with GRT-0232.
set copies 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  [odb::dbWire_create $net 1] append [$net getWire]
  incr copies
}

# A net keeps its wire unless its own terminals changed or a cell on it is
# new, resized or moved. Pin swaps and buffers that take over sinks change
# the terminals of the nets concerned only, and the other nets of the sink
# cells keep their wires.
proc changed_nets {label} {
  set block [ord::get_db_block]
  set nets {}
  set added 0
  set resized 0
  set moved 0
  set count 0
  foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    set state [cell_state $inst]
    if {![dict exists $::cells_before $name]} {
      incr added
    } else {
      set old [dict get $::cells_before $name]
      if {$old eq $state} continue
      if {[lindex $old 0] ne [lindex $state 0]} { incr resized }
      if {[lrange $old 1 2] ne [lrange $state 1 2]} { incr moved }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  set rewired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::nets_before $name] && [dict get $::nets_before $name] eq [net_terminals $net]} continue
    incr rewired
    dict set nets $name $net
  }
  set removed [expr {[dict size $::cells_before] + $added - $count}]
  puts [format "route_repair %-9s %d cells added, %d resized, %d moved, %d removed,\
    %d nets with new terminals, %d nets to route again" $label $added $resized $moved $removed \
    $rewired [dict size $nets]]
  return $nets
}

# Repair
# The margins are given here because the route stage does not carry the
# placement settings. As in the flow's own repair after the global route,
# the resizer routes the nets that it changes as it goes, and the
# incremental route is opened only for legalization. Legalization moves new
# and resized cells, and their nets are routed again, so the repair is made
# a second time on that route. In trial 50 a single round read -0.644 ns
# before legalization and -1.647 ns on the guides it left, where an a21oi_2
# of the translator drove 0.414 pF.
proc repair_round {round} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  changed_nets design$round
  # Buffer removal deletes nets, and the copy of a deleted net's wire would
  # be left behind without a net.
  repair_timing -setup -setup_margin $::env(RXDMA_ROUTE_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -verbose
  changed_nets setup$round
  repair_timing -hold -hold_margin 0.05 -verbose
  changed_nets hold$round
  # The timing repair can leave a long net on a small driver, so slew and
  # capacitance are repaired once more.
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  changed_nets redesign$round
  route_slack repaired$round
  global_route -start_incremental

  # Only new and resized cells move in legalization, so that the wires of
  # every other cell stay valid.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::cells_before $name]} continue
    if {[lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The router clears -allow_congestion at each call, and a tile left one
  # track over by the new cells would stop the stage with GRT-0116. What is
  # left over goes to the detailed route.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_$round.rpt
  estimate_parasitics -global_routing
  route_slack legalized$round
}

repair_round 1
repair_round 2
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $::env(REPORTS_DIR)/5_4_route_repair_setup.rpt

# Wires back on unchanged nets
set reroute [changed_nets legalized]
set kept 0
set restored 0
set removed 0
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy eq "NULL"} continue
  set wire [$net getWire]
  if {[dict exists $reroute [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr removed
  } else {
    if {$wire eq "NULL"} {
      [odb::dbWire_create $net 0] append $copy
      incr restored
    }
    incr kept
  }
  odb::dbWire_destroy $copy
}
puts "route_repair: wires kept on $kept nets ($restored put back), removed from $removed nets,\
  [expr {$copies - $kept - $removed}] copies left on deleted nets"

# Route the changed nets
filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
