# Router's estimate against extraction on the routed block, path by path and net by net

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 50}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Data pins and nets of the worst paths
proc worst_paths {count} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set pins [lreverse [$path pins]]
    set start [lsearch -exact $pins [[$path start_path] pin]]
    lappend paths [list [get_full_name [$path_end pin]] [$path_end slack] [lrange $pins $start end]]
  }
  return [lrange [lsort -real -index 1 $paths] 0 [expr {$count - 1}]]
}

# Wire and pin capacitance of a net, as the timer sees it
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+(?:e[+-]?[0-9]+)?)} $text -> wire]} { error "estimate_gap: no wire capacitance for [get_full_name $net]" }
  return $wire
}

# Routed wire length of a net in um, from its detailed wire, and the span of its pins
proc routed_length {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0 }
  return [expr {[[$net getWire] getLength] / double($::dbu)}]
}

proc path_nets {pins} {
  set nets {}
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} { lappend nets $net }
  }
  return $nets
}

# The router's estimate from the guides that the database keeps
if {![grt::have_routes]} { error "estimate_gap: $::env(CHECK_DB) has no global route" }
estimate_parasitics -global_routing
set estimate {}
set paths [worst_paths [expr {$count * 4}]]
foreach path $paths {
  lassign $path endpoint slack pins
  dict set estimate $endpoint [list $slack $pins]
  foreach net [path_nets $pins] {
    dict set ::estimate_wire [get_full_name $net] [net_load $net]
  }
}
puts "estimate_gap: worst slack on the estimate [format %.3f [sta::worst_slack -max]] ns"

# Extraction
read_spef $::env(CHECK_SPEF)
puts "estimate_gap: worst slack extracted [format %.3f [sta::worst_slack -max]] ns"
set extracted [worst_paths $count]
puts [format "%-4s %9s %9s %7s  %s" rank extracted estimate gap endpoint]
set rank 0
set gaps {}
foreach path $extracted {
  incr rank
  lassign $path endpoint slack pins
  set before ""
  if {[dict exists $estimate $endpoint]} {
    set before [lindex [dict get $estimate $endpoint] 0]
  }
  set gap [expr {$before eq "" ? "" : [sta::time_sta_ui [expr {$before - $slack}]]}]
  puts [format "%-4d %9.3f %9s %7s  %s" $rank [sta::time_sta_ui $slack] \
    [expr {$before eq "" ? "-" : [format %.3f [sta::time_sta_ui $before]]}] \
    [expr {$gap eq "" ? "-" : [format %.3f $gap]}] $endpoint]
  foreach net [path_nets $pins] {
    set name [get_full_name $net]
    dict set gaps $name 1
  }
}

# Nets of those paths whose wire grew most from the estimate
puts "estimate_gap: nets of the extracted worst paths, wire capacitance (fF) and routed length (um)"
puts [format "%9s %9s %6s %8s  %s" estimate extracted ratio length net]
set rows {}
foreach name [dict keys $gaps] {
  if {![dict exists $::estimate_wire $name]} continue
  set before [expr {[dict get $::estimate_wire $name] * 1e3}]
  set after [expr {[net_load [get_nets $name]] * 1e3}]
  lappend rows [list $name $before $after [expr {$after - $before}]]
}
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 29] {
  lassign $row name before after grown
  puts [format "%9.1f %9.1f %6.2f %8.0f  %s" $before $after [expr {$before > 0 ? $after / $before : 0}] \
    [routed_length $name] $name]
}
set total_before 0.0
set total_after 0.0
foreach row $rows {
  set total_before [expr {$total_before + [lindex $row 1]}]
  set total_after [expr {$total_after + [lindex $row 2]}]
}
puts [format "estimate_gap: %d nets, wire capacitance %.0f fF on the estimate, %.0f fF extracted" \
  [llength $rows] $total_before $total_after]
