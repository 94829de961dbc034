# Revision B0 on the routed A0 database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_START)
read_sdc $::env(B0_START_SDC)
source $::env(B0_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set arbiter [$block findInst {u_core.u_sgl_cache.u_arbiter.lookup_stall$_DFF_PN0_}]
if {$arbiter eq "NULL"} { error "the SGL bank arbiter's flop is missing" }
lassign [$arbiter getLocation] arbiter_x arbiter_y
set leaf [[$arbiter findITerm CLK] getNet]

# The database keeps a bracket in a name escaped, as its Verilog reader
# leaves it.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc net_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [list $::arbiter_x $::arbiter_y]
}

# Of equivalent nets, the nearest to the arbiter with a load to spare. The
# kit allows eight loads on a net.
proc pick_net {names} {
  set best ""
  set best_key ""
  foreach name $names {
    set net [$::block findNet [odb_name $name]]
    if {$net eq "NULL"} continue
    lassign [net_xy $net] x y
    set full [expr {[load_count $net] >= 8}]
    set key [list $full [expr {abs($x - $::arbiter_x) + abs($y - $::arbiter_y)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq ""} { error "none of the nets $names is in the database" }
  if {[lindex $best_key 0]} {
    puts "Warning: [$best getName] takes a ninth load, as no equivalent net has room"
  }
  return $best
}

proc patch_net {connection} {
  lassign $connection kind name
  switch $kind {
    new {
      set net [$::block findNet [odb_name $name]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block [odb_name $name]] }
      return $net
    }
    a0 { return [pick_net [lrange $connection 1 end]] }
    clock { return $::leaf }
    default { error "patch connection $connection is not understood" }
  }
}

# Fill beside the arbiter
# Only the filler around the arbiter comes out, so that the rest of the
# layout keeps its cells and names.
set window [expr {40 * $dbu}]
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} continue
  lassign [$inst getLocation] x y
  if {abs($x - $arbiter_x) < $window && abs($y - $arbiter_y) < $window} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "Filler cells removed beside the arbiter: $removed_fill"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# New cells
# The flops are the scan flop of the same drive, as scan insertion made them.
set old_insts {}
foreach inst [$block getInsts] { lappend old_insts $inst }
set touched {}
set added {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  if {$name in $patch_registers} {
    regsub {^sg13g2_dfrbpq_} $master_name sg13g2_sdfrbpq_ master_name
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master [odb_name $name]]
  if {$inst eq "NULL"} { error "cell $name already exists" }
  $inst setLocation $arbiter_x $arbiter_y
  $inst setPlacementStatus PLACED
  lappend added $inst
  foreach {pin connection} $pins {
    set net [patch_net $connection]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
}

# Moved loads
foreach move $patch_moves {
  lassign $move inst_name pin connection
  set iterm [[$block findInst [odb_name $inst_name]] findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  set net [patch_net $connection]
  $iterm connect $net
  lappend touched $net
}

# Scan chain
# The new flops follow the arbiter's flop in its chain, and the flop after it
# takes the last new flop's output.
set previous [[$arbiter findITerm Q] getNet]
set next {}
foreach iterm [$previous getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $arbiter} { lappend next $iterm }
}
if {[llength $next] != 1} { error "the arbiter's flop feeds [llength $next] scan inputs, not one" }
set enables {}
foreach inst $old_insts {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set enables [[$iterm getNet] getName] 1 }
}
lappend touched $previous
foreach name $patch_registers {
  set flop [$block findInst [odb_name $name]]
  [$flop findITerm SCD] connect $previous
  set enable [pick_net [dict keys $enables]]
  [$flop findITerm SCE] connect $enable
  lappend touched $enable
  set previous [[$flop findITerm Q] getNet]
}
set next [lindex $next 0]
$next disconnect
$next connect $previous
puts [format "Scan: %s, then %d new flops, then %s" [$arbiter getName] [llength $patch_registers] \
  [[$next getInst] getName]]

global_connect

# Placement
# Every A0 cell is locked, so that only the new cells move.
set statuses {}
foreach inst $old_insts {
  lappend statuses [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $old_insts status $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "Placed %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Routing of the changed nets
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Nets whose wires were removed: [llength $touched]"
global_route -end_incremental

# The route stops after its third pass. The changed nets are routed in the
# first, and every later pass works mostly on the violations that the A0
# route left, at about eight minutes a pass on two threads.
set route_passes 2
detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt \
  -droute_end_iter $route_passes -verbose 1

# Second route beside the arbiter
# The new cells sit under A0 wires, and the first route left shorts and
# spacing faults between those wires and the new nets (125 markers within
# 40 um of the arbiter on run 35's layout, where A0 has none). Every net of
# such a marker loses its wire and is routed again.
set window_box [list [expr {$arbiter_x - $window}] [expr {$arbiter_y - $window}] \
  [expr {$arbiter_x + $window}] [expr {$arbiter_y + $window}]]

proc window_markers {file} {
  drt::check_drc -box $::window_box -output_file $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set nets $name 1 }
  return [list [regexp -all {violation type} $text] [dict keys $nets]]
}

lassign [window_markers $::env(REPORTS_DIR)/b0_window_drc_1.rpt] markers nets
puts "Markers beside the arbiter after the first route: $markers"
if {$markers} {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched $net
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt \
    -droute_end_iter $route_passes -verbose 1
  lassign [window_markers $::env(REPORTS_DIR)/b0_window_drc_2.rpt] markers nets
  puts "Markers beside the arbiter after the second route: $markers"
}

# Antennas
# Only the changed nets are judged, because A0 leaves a few nets of its own
# over the rule. A repair needs free sites for its diodes, so the filler
# comes out around it, as in the A0 route.
set antenna_nets 0
foreach net $touched {
  if {[check_antennas -net [$net getName]]} { incr antenna_nets }
}
puts "Changed nets over the antenna rule: $antenna_nets"
if {$antenna_nets} {
  remove_fillers
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt \
    -droute_end_iter $route_passes -verbose 1
}

# Filler and results
filler_placement -prefix ECO_B0_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(B0_START_SDC) $::env(RESULTS_DIR)/6_final.sdc
puts [format "ECO B0: %d cells added, %d filler cells removed beside the arbiter" [llength $added] $removed_fill]
