# Hold buffers of the tree stage: where they sit and what they delay

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

# Hold buffers are the cells that the hold repair named hold<n>.
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set buffers [$inst getName] $inst }
}
if {[dict size $buffers] == 0} { error "hold_buffers: no hold buffer in $::env(CHECK_DB)" }

# SRAM outlines, and the channels between facing pairs (as the channel check finds them)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set channels {}
foreach upper $srams {
  if {[$upper getOrient] ne "R0"} continue
  set top [$upper getBBox]
  set lower ""
  foreach candidate $srams {
    if {[$candidate getOrient] ne "MX"} continue
    set box [$candidate getBBox]
    set common [expr {min([$top xMax], [$box xMax]) - max([$top xMin], [$box xMin])}]
    if {$common < 0.5 * min([$top getDX], [$box getDX]) || [$box yMax] > [$top yMin]} continue
    if {$lower eq "" || [$box yMax] > [[$lower getBBox] yMax]} { set lower $candidate }
  }
  if {$lower eq ""} continue
  set bottom [$lower getBBox]
  regsub {\.macro$} [$upper getName] {} name
  lappend channels [list [lindex [split $name .] end] [expr {max([$top xMin], [$bottom xMin])}] [$bottom yMax] \
    [expr {min([$top xMax], [$bottom xMax])}] [$top yMin]]
}

# The sinks at the end of a chain of hold buffers
proc chain_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[dict exists $::buffers [$next getName]]} {
        lappend sinks {*}[chain_sinks $next]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Class of a sink pin
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {_(DIN|BM)} $pin]} { return "sram_data" }
    if {[regexp {_ADDR} $pin]} { return "sram_address" }
    return "sram_control"
  }
  if {[[$inst getMaster] isSequential]} { return "register $pin" }
  return "logic"
}

# Place and first buffer of each chain
set by_place {}
set by_sink {}
set buffers_by_sink {}
set chains 0
dict for {name inst} $buffers {
  lassign [$inst getLocation] x y
  set place "logic region"
  foreach channel $channels {
    lassign $channel label x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set place "channel $label" }
  }
  dict incr by_place $place
  set classes {}
  foreach sink [chain_sinks $inst] { dict set classes [sink_class $sink] 1 }
  dict incr buffers_by_sink [join [lsort [dict keys $classes]] +]

  # A chain is counted from its first buffer, whose input is not a hold buffer.
  set driver_is_hold 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    foreach source [$net getITerms] {
      if {[$source isOutputSignal] && [dict exists $buffers [[$source getInst] getName]]} { set driver_is_hold 1 }
    }
  }
  if {$driver_is_hold} continue
  incr chains
  set classes {}
  foreach sink [chain_sinks $inst] { dict set classes [sink_class $sink] 1 }
  dict incr by_sink [join [lsort [dict keys $classes]] +]
}

puts "hold_buffers: [dict size $buffers] hold buffers in $chains chains"
puts "hold_buffers: by place"
foreach place [lsort [dict keys $by_place]] {
  puts [format "  %-28s %5d" $place [dict get $by_place $place]]
}
puts "hold_buffers: chains and buffers by what their sinks are"
foreach class [lsort [dict keys $by_sink]] {
  puts [format "  %-28s %5d chains %5d buffers" $class [dict get $by_sink $class] [dict get $buffers_by_sink $class]]
}
