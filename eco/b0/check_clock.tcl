# Clock leaf, clock skew and scan chains of the B0 wait-counter flops, at one corner

foreach name {B0_CHECK_A0 B0_CHECK_B0 B0_CHECK_SDC CHECK_CORNER RXDMA_ARBITER_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup: $name is not set"
    exit 1
  }
}
foreach name {B0_CHECK_A0 B0_CHECK_B0 B0_CHECK_SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL  setup: $::env($name) is missing"
    exit 1
  }
}

# The skew limit is the one that make check-clocks holds every register to,
# read from its script so that both stay the same.
set corner $::env(CHECK_CORNER)
set stream [open [file dirname [info script]]/../../scripts/clock_report.tcl]
set text [read $stream]
close $stream
if {![regexp {\nset limits \{(.*?)\n\}} $text -> limits] || ![dict exists $limits $corner register_spread]} {
  puts "FAIL  setup: no register_spread for corner $corner in scripts/clock_report.tcl"
  exit 1
}
set spread_limit [dict get $limits $corner register_spread]

# 5-bit wait counter
set new_flop_count 5

set failures 0
proc verdict {ok name detail} {
  puts [format "%-5s %-44s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc ns {value} { return [format "%.3f" $value] }

# B0 is the timed database, A0 a second one for comparison.
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(B0_CHECK_B0)
set b0 [ord::get_db_block]
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $::env(B0_CHECK_A0)
set a0 [[$a0_db getChip] getBlock]

proc flop_clock {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [[$inst getMaster] isBlock]} { return "" }
  return $iterm
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc describe {driver} {
  if {$driver eq ""} { return "nothing" }
  if {[string match "*dbBTerm*" $driver]} { return "port [$driver getName]" }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  return "[$inst getName] ([[$inst getMaster] getName] at $x $y [$inst getOrient])"
}

# New flops and the arbiter's A0 flops
set new_flops {}
foreach inst [$b0 getInsts] {
  if {[flop_clock $inst] eq "" || [$a0 findInst [$inst getName]] ne "NULL"} continue
  lappend new_flops $inst
}
set named [llength [lsearch -all -inline -glob [lmap inst $new_flops {$inst getName}] $::env(RXDMA_ARBITER_CELLS)]]
verdict [expr {[llength $new_flops] == $new_flop_count && $named == $new_flop_count}] "new_flops" \
  "[llength $new_flops] flops not in A0, $named of them in the arbiter, expected $new_flop_count"

set a0_flops {}
foreach inst [$a0 getInsts] {
  if {[flop_clock $inst] ne "" && [string match $::env(RXDMA_ARBITER_CELLS) [$inst getName]]} {
    lappend a0_flops $inst
  }
}
if {[llength $a0_flops] == 0} {
  verdict 0 "arbiter_leaf" "no A0 flop matches $::env(RXDMA_ARBITER_CELLS)"
  puts "check_clock ($corner): $failures failed"
  exit 1
}

# Arbiter leaf
# Each leaf of the arbiter's A0 flops must keep its driver, the same buffer
# in the same place, and its A0 sinks, and gain only new flops.
set leaves [dict create]
foreach flop $a0_flops { dict set leaves [net_name [flop_clock $flop]] 1 }
dict for {leaf_name unused} $leaves {
  set a0_net [$a0 findNet $leaf_name]
  set b0_net [$b0 findNet $leaf_name]
  if {$b0_net eq "NULL"} {
    verdict 0 "leaf $leaf_name" "missing in B0"
    continue
  }
  set a0_driver [describe [driver_of $a0_net]]
  set b0_driver [describe [driver_of $b0_net]]
  verdict [expr {$a0_driver eq $b0_driver}] "leaf_driver $leaf_name" "A0 $a0_driver, B0 $b0_driver"

  set a0_sinks [lsort [lmap iterm [$a0_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set b0_sinks {}
  set gained 0
  foreach iterm [$b0_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {[$iterm getInst] in $new_flops} { incr gained; continue }
    lappend b0_sinks $sink
  }
  set b0_sinks [lsort $b0_sinks]
  verdict [expr {$a0_sinks eq $b0_sinks}] "leaf_sinks $leaf_name" \
    "[llength $a0_sinks] A0 sinks kept [expr {$a0_sinks eq $b0_sinks ? "unchanged" : "with changes"}], $gained new flops added"
}

foreach flop $new_flops {
  set leaf [net_name [flop_clock $flop]]
  verdict [dict exists $leaves $leaf] "clock_leaf [$flop getName]" \
    "on [expr {$leaf eq "" ? "no net" : $leaf}], arbiter leaves [dict keys $leaves]"
}

# Skew against the register mean
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(B0_CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(B0_CHECK_SPEF)] && $::env(B0_CHECK_SPEF) ne ""} {
  read_spef $::env(B0_CHECK_SPEF)
  puts "Parasitics: $::env(B0_CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "Parasitics: estimated from the placement, as make check-clocks does"
}
report_wns > /dev/null

# Rising-edge arrival midway between early and late, as in the clock report
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} { return "" }
  return [expr {($late + $early) / 2.0}]
}

proc sta_clock_pin {inst} {
  return [get_pins "[$inst getName]/CLK"]
}

set reference [sta_clock_pin [$b0 findInst [[lindex $a0_flops 0] getName]]]
set clocks [get_property $reference clocks]
if {[llength $clocks] != 1} {
  verdict 0 "skew" "the arbiter's A0 flop is on [llength $clocks] clocks"
} else {
  set clock [get_name [lindex $clocks 0]]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend arrivals $time }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts "clock $clock corner $corner registers [llength $arrivals] mean [ns $mean]\
    arbiter A0 flop [ns [arrival $reference]]"
  foreach flop $new_flops {
    set pin [sta_clock_pin $flop]
    set time [arrival $pin]
    set on [lmap c [get_property $pin clocks] {get_name $c}]
    if {$time eq "" || $on ne [list $clock]} {
      verdict 0 "skew [$flop getName]" "clocks '$on', not $clock alone"
      continue
    }
    set offset [expr {$time - $mean}]
    verdict [expr {abs($offset) <= $spread_limit}] "skew [$flop getName]" \
      "arrival [ns $time], [ns $offset] ns from the mean, limit $spread_limit"
  }
}

# Scan chains
# Each chain is traced from its scan_out back to its scan_in through buffers,
# inverters and the scan data pins, in both databases.
proc chain_members {block chain} {
  set limit [llength [$block getInsts]]
  set members {}
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$bterm getNet]]
  while {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
      set members [linsert $members 0 [$inst getName]]
      set driver [driver_of [[$inst findITerm SCD] getNet]]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      set driver [driver_of [[$inst findITerm A] getNet]]
    } else {
      return [list broken "reaches [$inst getName]"]
    }
    if {[llength $members] > $limit} { return [list broken "loops"] }
  }
  if {$driver eq "" || [$driver getName] ne "scan_in\[$chain\]"} {
    return [list broken "does not start at scan_in\[$chain\]"]
  }
  return [list ok $members]
}

set new_names [lmap flop $new_flops {$flop getName}]
set chain_of [dict create]
set chain_first [dict create]
for {set chain 0} {[$a0 findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [chain_members $a0 $chain] a0_state a0_members
  lassign [chain_members $b0 $chain] b0_state b0_members
  if {$a0_state ne "ok" || $b0_state ne "ok"} {
    verdict 0 "scan_chain $chain" "A0 $a0_state [expr {$a0_state eq "ok" ? "" : $a0_members}],\
      B0 $b0_state [expr {$b0_state eq "ok" ? "" : $b0_members}]"
    continue
  }
  set kept {}
  foreach name $b0_members {
    if {$name in $new_names} {
      dict lappend chain_of $name $chain
    } else {
      lappend kept $name
    }
  }
  dict set chain_first $chain [lindex $kept 0]
  set added [expr {[llength $b0_members] - [llength $kept]}]
  verdict [expr {$kept eq $a0_members}] "scan_chain $chain" \
    "[llength $a0_members] A0 flops [expr {$kept eq $a0_members ? "in A0's order" : "changed"}], $added new"
}
if {$chain == 0} { verdict 0 "scan_chain" "A0 has no scan_out port" }

# The scan enable of a new flop must be a net that already drives A0 scan flops.
set enables [dict create]
foreach inst [$a0 getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set enables [net_name $iterm] 1 }
}
foreach flop $new_flops {
  set name [$flop getName]
  set chains [expr {[dict exists $chain_of $name] ? [dict get $chain_of $name] : {}}]
  set same_clock 0
  if {[llength $chains] == 1} {
    set first [dict get $chain_first $chains]
    set first_clocks [lmap c [get_property [get_pins $first/CLK] clocks] {get_name $c}]
    set own_clocks [lmap c [get_property [sta_clock_pin $flop] clocks] {get_name $c}]
    set same_clock [expr {$first_clocks eq $own_clocks && [llength $own_clocks] == 1}]
  }
  verdict [expr {[llength $chains] == 1 && $same_clock}] "scan_member $name" \
    [expr {[llength $chains] ? "in chain $chains, [expr {$same_clock ? "on its clock" : "not on its clock"}]" : "in no chain"}]
  set enable [net_name [$flop findITerm SCE]]
  verdict [dict exists $enables $enable] "scan_enable $name" "SCE on [expr {$enable eq "" ? "no net" : $enable}]"
}

if {$failures} {
  puts "check_clock ($corner): $failures failed"
  exit 1
}
puts "check_clock ($corner): all passed"
