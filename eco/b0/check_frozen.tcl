# Macros, clock tree, power grid and pins of revision B0 against the routed A0 database

foreach name {B0_CHECK_A0 B0_CHECK_B0 B0_CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  setup: $name is not set or its file is missing"
    exit 1
  }
}

# The only changes allowed are the instances that [frozen] excepts in the B0
# sign-off configuration, and only as new sinks of the clock tree.
set stream [open $::env(B0_CHECK_CONFIG)]
set config [read $stream]
close $stream
if {![regexp {\n\[frozen\]\n(.*?)\n\n} $config -> frozen] || ![regexp {\nexcept = \[([^\]]*)\]} "\n$frozen" -> list]} {
  puts "FAIL  setup: no except list under \[frozen\] in $::env(B0_CHECK_CONFIG)"
  exit 1
}
set excepted [regexp -all -inline {"([^"]*)"} $list]
set excepted [lmap {quoted bare} $excepted {set bare}]
puts "Excepted instances: $excepted"

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    puts "FAIL  setup: $path holds no design"
    exit 1
  }
  return [$chip getBlock]
}

set a0 [open_block $::env(B0_CHECK_A0)]
set b0 [open_block $::env(B0_CHECK_B0)]

set failures 0
proc verdict {ok name detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# Differences are listed in full up to this many per item.
set shown 10
proc report_differences {name differences} {
  foreach difference [lrange $differences 0 [expr {$::shown - 1}]] { puts "  $name: $difference" }
  if {[llength $differences] > $::shown} { puts "  $name: [expr {[llength $differences] - $::shown}] more" }
}

proc excepted {name} {
  foreach pattern $::excepted {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Macros
proc macros {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set found [$inst getName] [inst_state $inst] }
  }
  return $found
}

proc compare_dicts {before after} {
  set differences {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend differences "$name removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend differences "$name was {$state}, is {[dict get $after $name]}"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} { lappend differences "$name added {$state}" }
  }
  return $differences
}

set a0_macros [macros $a0]
set differences [compare_dicts $a0_macros [macros $b0]]
verdict [expr {[dict size $a0_macros] > 0 && [llength $differences] == 0}] "macros" \
  "[dict size $a0_macros] in A0, [llength $differences] changed (master, location, orientation, status)"
report_differences macros $differences

# Clock tree
# The tree is found from its sinks: from every clock pin of a flop, latch,
# clock gate or SRAM, back through buffers, inverters and clock gates to a
# port. Each cell passed is a tree cell and each net a tree net.
proc clock_input {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

proc passes_clock {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|lgcp|slgcp)} [[$inst getMaster] getName]]
}

proc clock_tree {block} {
  set cells [dict create]
  set nets [dict create]
  set sinks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {!([$master isBlock] && [regexp {^[AB]_CLK$} $pin]) && !($pin eq "CLK" && ![passes_clock $inst])} continue
      incr sinks
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set source [$driver getInst]
        if {![passes_clock $source]} break
        dict set cells [$source getName] [inst_state $source]
        set net [[clock_input $source] getNet]
      }
    }
  }
  return [list $cells $nets $sinks]
}

lassign [clock_tree $a0] a0_cells a0_nets a0_sinks
lassign [clock_tree $b0] b0_cells b0_nets b0_sinks
puts "Clock tree: A0 $a0_sinks sinks, [dict size $a0_cells] cells, [dict size $a0_nets] nets;\
  B0 $b0_sinks sinks, [dict size $b0_cells] cells, [dict size $b0_nets] nets"
set differences [compare_dicts $a0_cells $b0_cells]
verdict [expr {[dict size $a0_cells] > 0 && [llength $differences] == 0}] "clock_cells" \
  "[dict size $a0_cells] buffers, inverters and gates in A0, [llength $differences] changed"
report_differences clock_cells $differences

proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins "port [$bterm getName]" }
  return [lsort $pins]
}

# The wire is read back as its sequence of layers, points and vias.
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 - 1 - 2 - 3 { lappend text path [[$decoder getLayer] getName] }
      4 { lappend text point {*}[$decoder getPoint] }
      5 { lappend text point {*}[$decoder getPoint_ext] }
      6 { lappend text via [[$decoder getVia] getName] }
      7 { lappend text via [[$decoder getTechVia] getName] }
      8 { lappend text rect }
    }
  }
  return $text
}

set connection_changes {}
set wire_changes {}
set gained_nets {}
set new_sinks 0
dict for {name a0_net} $a0_nets {
  if {![dict exists $b0_nets $name]} {
    lappend connection_changes "$name is no longer a clock net"
    continue
  }
  set b0_net [dict get $b0_nets $name]
  set before [connections $a0_net]
  set after {}
  set gained 0
  foreach pin [connections $b0_net] {
    if {$pin ni $before && [excepted [lindex [split $pin /] 0]]} {
      incr gained
      continue
    }
    lappend after $pin
  }
  if {$after ne $before} {
    set lost [lmap pin $before { if {$pin in $after} continue; set pin }]
    set extra [lmap pin $after { if {$pin in $before} continue; set pin }]
    lappend connection_changes "$name lost {$lost}, gained {$extra}"
  }
  if {$gained} {
    incr new_sinks $gained
    lappend gained_nets "$name ($gained)"
    continue
  }
  if {[wire_text $a0_net] ne [wire_text $b0_net]} { lappend wire_changes $name }
}
dict for {name b0_net} $b0_nets {
  if {![dict exists $a0_nets $name]} { lappend connection_changes "$name is a new clock net" }
}
set detail "[dict size $a0_nets] nets in A0, [llength $connection_changes] changed, $new_sinks excepted sinks added"
if {[llength $gained_nets]} { append detail " on [join $gained_nets ", "]" }
verdict [expr {[llength $connection_changes] == 0}] "clock_nets" $detail
report_differences clock_nets $connection_changes
verdict [expr {[llength $wire_changes] == 0}] "clock_wires" \
  "[llength $wire_changes] nets rerouted, of [expr {[dict size $a0_nets] - [llength $gained_nets]}] without new sinks"
report_differences clock_wires $wire_changes

# Power grid
proc grid {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend boxes [list via $via {*}[$box getViaXY] [$box getWireShapeType]]
        } else {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$box getWireShapeType]]
        }
      }
    }
    dict set shapes [$net getName] [lsort $boxes]
  }
  return $shapes
}

set a0_grid [grid $a0]
set b0_grid [grid $b0]
set differences {}
set boxes 0
dict for {name shapes} $a0_grid {
  incr boxes [llength $shapes]
  if {![dict exists $b0_grid $name]} {
    lappend differences "$name is not special in B0"
  } elseif {[dict get $b0_grid $name] ne $shapes} {
    set after [dict get $b0_grid $name]
    set lost [llength [lmap box $shapes { if {$box in $after} continue; set box }]]
    set extra [llength [lmap box $after { if {$box in $shapes} continue; set box }]]
    lappend differences "$name lost $lost shapes and gained $extra"
  }
}
dict for {name shapes} $b0_grid {
  if {![dict exists $a0_grid $name]} { lappend differences "$name is a new special net" }
}
verdict [expr {$boxes > 0 && [llength $differences] == 0}] "power_grid" \
  "[dict size $a0_grid] special nets with $boxes wires and vias in A0, [llength $differences] changed"
report_differences power_grid $differences

# Pins
proc pins {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$bpin getPlacementStatus]]
      }
    }
    dict set found [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] \
      [expr {$net eq "NULL" ? "" : [$net getName]}] [lsort $shapes]]
  }
  return $found
}

set a0_pins [pins $a0]
set differences [compare_dicts $a0_pins [pins $b0]]
verdict [expr {[dict size $a0_pins] > 0 && [llength $differences] == 0}] "pins" \
  "[dict size $a0_pins] in A0, [llength $differences] changed (direction, type, net, shapes)"
report_differences pins $differences

if {$failures} {
  puts "check_frozen: $failures failed"
  exit 1
}
puts "check_frozen: all passed"
