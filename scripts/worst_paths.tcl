# Worst setup paths at the slow corner, with their ends, span and class

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(CHECK_SDC)

# Clocks are propagated once the tree exists.
set tree 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_* [$net getName]]} { set tree 1; break }
}
if {$tree} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set source "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global route estimate"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 50}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Location of a pin in um
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set bterm [$::block findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} { error "worst_paths: no location for [get_full_name $pin]" }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_sram_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return 0 }
  return [[[$iterm getInst] getMaster] isBlock]
}

# Classes, first match wins
# sram_read    the path starts at an SRAM output
# sram_input   the path ends at an SRAM input
# cross_core   start and end more than 1,000 um apart
# detour       the pins along the path cover more than twice the span (and over 400 um)
# fanout       a net on the path drives more than 16 pins
# local        none of these
puts "worst_paths: $count worst setup paths at the slow corner, $source"
puts [format "%-4s %8s %-11s %9s %9s %9s %9s %6s %6s %5s %4s  %s -> %s" \
  rank slack class start_x start_y end_x end_y span length fanout cells startpoint endpoint]
set classes {}
set rank 0
set path_ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} \
  [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]] 0 [expr {$count - 1}]]
foreach path_end $path_ends {
  incr rank
  # The path's pins run from the endpoint back through the launching clock,
  # so they are reversed and cut at the startpoint.
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  set start [lsearch -exact $pins [[$path start_path] pin]]
  if {$start < 0} { error "worst_paths: startpoint not on the path" }
  set pins [lrange $pins $start end]
  set first [lindex $pins 0]
  set last [lindex $pins end]
  set points {}
  set fanout 0
  set cells 0
  foreach pin $pins {
    lappend points [pin_xy $pin]
    if {[get_property $pin direction] eq "output"} {
      incr cells
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        if {$loads > $fanout} { set fanout $loads }
      }
    }
  }
  lassign [lindex $points 0] x0 y0
  lassign [lindex $points end] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  if {[is_sram_pin $first] || ([llength $pins] > 1 && [is_sram_pin [lindex $pins 1]])} {
    set class sram_read
  } elseif {[is_sram_pin $last]} {
    set class sram_input
  } elseif {$span > 1000} {
    set class cross_core
  } elseif {$length > 2 * $span && $length > 400} {
    set class detour
  } elseif {$fanout > 16} {
    set class fanout
  } else {
    set class local
  }
  dict lappend classes $class [$path_end slack]
  puts [format "%-4d %8.3f %-11s %9.1f %9.1f %9.1f %9.1f %6.0f %6.0f %5d %4d  %s -> %s" \
    $rank [sta::time_sta_ui [$path_end slack]] $class $x0 $y0 $x1 $y1 $span $length $fanout $cells \
    [get_full_name $first] [get_full_name $last]]
}
if {$rank == 0} { error "worst_paths: no path found" }

puts "worst_paths: classes"
dict for {class slacks} $classes {
  puts [format "  %-11s %3d paths, worst %.3f ns" $class [llength $slacks] \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]]
}
