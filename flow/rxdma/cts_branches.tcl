# Clock sinks hung on the built tree: arbiter leaf and SRAM early branch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late arrival of a rising clock edge, at the slow corner where it is largest
proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Nets of the tree below a root net, through buffers only, so that a sink is
# never hung behind a clock gate.
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend nets $out }
    }
  }
  return $nets
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - ([net_driver $net] ne "" ? 1 : 0)}]
}

proc drives_registers {net} {
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[[$load getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Leaf buffers of a tree and the nets that drive them
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
    set out [[[$iterm getInst] findITerm X] getNet]
    if {$out ne "NULL" && [drives_registers $out]} { lappend leaves $iterm }
  }
  return $leaves
}

proc leaf_parent_nets {root} {
  set parents {}
  foreach net [tree_nets $root] {
    if {[llength [leaf_buffers $net]]} { lappend parents $net }
  }
  return $parents
}

# Mean late arrival of the register clock pins, SRAMs left out
proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Clock whose source port drives the root net
proc root_clock {root} {
  foreach bterm [$root getBTerms] {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq [$bterm getName]} { return [get_name $clock] }
      }
    }
  }
  error "net [$root getName] is not driven by a clock port"
}

# Sinks taken off by cts_prepare.tcl
set sram_sinks {}
set arbiter_sinks {}
foreach inst [$block getInsts] {
  foreach pin {A_CLK B_CLK CLK} {
    set property [odb::dbStringProperty_find $inst rxdma_clock_$pin]
    if {$property eq "NULL"} continue
    lassign [$property getValue] role net_name
    set entry [list [$inst findITerm $pin] [$block findNet $net_name]]
    if {$role eq "sram"} { lappend sram_sinks $entry } else { lappend arbiter_sinks $entry }
  }
}
puts "Detached clock sinks: [llength $sram_sinks] SRAM pins, [llength $arbiter_sinks] arbiter flops"
set roots [lsort -unique [lmap entry [concat $sram_sinks $arbiter_sinks] {lindex $entry 1}]]

# Wire length to a pin in a macro channel
# Only Metal5 crosses the SRAMs, and it runs east-west, so a wire to a pin in
# a channel enters by one of the channel's ends. The placement estimate draws
# it straight over the macro: in run 48 sgl_bank0/1 A_CLK hung on a net 600 um
# south of their channel, which the router took round by the spine (about
# 1.5 mm), with 1.04 ns of slew at the slow corner against the 0.33 ns that the
# trials had read. Lengths here go round by the nearer end.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::channel_width [expr {150 * $dbu}]

# A point lies in a channel when macros face each other above and below it
# less than 150 um apart. The channel's ends are those of the shorter macro.
proc pin_channel {x y} {
  # a pin on a macro's edge counts from just outside that edge
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set y [expr {$y - $y1 < $y2 - $y ? $y1 - 1 : $y2 + 1}]
    }
  }
  set above {}
  set below {}
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2} continue
    if {$y1 >= $y && (![llength $above] || $y1 < [lindex $above 1])} { set above $box }
    if {$y2 <= $y && (![llength $below] || $y2 > [lindex $below 3])} { set below $box }
  }
  if {![llength $above] || ![llength $below]} { return {} }
  if {[lindex $above 1] - [lindex $below 3] > $::channel_width} { return {} }
  return [list [expr {max([lindex $above 0], [lindex $below 0])}] \
    [expr {min([lindex $above 2], [lindex $below 2])}] [lindex $below 3] [lindex $above 1]]
}

proc route_length {px py nx ny channel} {
  set straight [expr {abs($nx - $px) + abs($ny - $py)}]
  if {![llength $channel]} { return $straight }
  lassign $channel x1 x2 y1 y2
  if {$nx > $x1 && $nx < $x2 && $ny >= $y1 && $ny <= $y2} { return $straight }
  set west [expr {abs($px - $x1) + abs($nx - $x1) + abs($ny - $py)}]
  set east [expr {abs($px - $x2) + abs($nx - $x2) + abs($ny - $py)}]
  return [expr {min($west, $east)}]
}

# Nearest point of a net, and the length from its driver, which sets the slew
proc net_near {pin net} {
  lassign [iterm_xy $pin] px py
  set channel [pin_channel $px $py]
  set near 1e12
  foreach iterm [$net getITerms] {
    if {$iterm eq $pin} continue
    lassign [iterm_xy $iterm] nx ny
    set near [expr {min($near, [route_length $px $py $nx $ny $channel])}]
  }
  return $near
}

proc net_reach {pin net} {
  lassign [iterm_xy $pin] px py
  lassign [iterm_xy [net_driver $net]] dx dy
  return [route_length $px $py $dx $dy [pin_channel $px $py]]
}

# Long leaf wires
# The tree builder can hang a leaf buffer on a far parent while nearer ones
# have room. In run 29 the through-bus output stage at the south end of the
# spine hung 705 to 747 um from parents in the west parking channel, and its
# registers came 0.34 ns after the mean. Such a leaf is moved to the nearest
# net that drives leaf buffers and has a free load, and kept there only if its
# arrival comes nearer the registers' mean. Over 98% of the leaves sit within
# 300 um of their parent.
set long_leaf [expr {400 * $dbu}]
set long_leaves {}
foreach root $roots {
  set mean [register_mean [root_clock $root]]
  set parents [leaf_parent_nets $root]
  foreach net $parents {
    lassign [iterm_xy [net_driver $net]] dx dy
    foreach leaf [leaf_buffers $net] {
      lassign [iterm_xy $leaf] lx ly
      set distance [route_length $lx $ly $dx $dy [pin_channel $lx $ly]]
      if {$distance <= $long_leaf} continue
      set before [late_arrival [[$leaf getInst] findITerm X]]
      lappend long_leaves [list $leaf $net $distance $before $mean $parents]
    }
  }
}

set moves {}
foreach item $long_leaves {
  lassign $item leaf net distance before mean parents
  lassign [iterm_xy $leaf] lx ly
  set best ""
  set best_distance $distance
  set own [[[$leaf getInst] findITerm X] getNet]
  foreach other $parents {
    if {$other eq $net || $other eq $own || [load_count $other] >= 8} continue
    lassign [iterm_xy [net_driver $other]] ox oy
    set near [route_length $lx $ly $ox $oy [pin_channel $lx $ly]]
    if {$near < $best_distance} {
      set best $other
      set best_distance $near
    }
  }
  if {$best eq "" || $best_distance > $distance / 2} continue
  $leaf disconnect
  $leaf connect $best
  lappend moves [list $leaf $net $best $before $mean $distance $best_distance]
}
if {[llength $moves]} {
  estimate_parasitics -placement
  set reverted 0
  foreach move $moves {
    lassign $move leaf old new before mean distance near
    set out [[$leaf getInst] findITerm X]
    set after [late_arrival $out]
    set kept [expr {abs($after - $mean) < abs($before - $mean)}]
    if {!$kept} {
      $leaf disconnect
      $leaf connect $old
      incr reverted
    }
    puts [format "Leaf %s: %.0f um from %s, %s %s at %.0f um, arrival %.3f to %.3f, register mean %.3f" \
      [[$leaf getInst] getName] [expr {$distance / double($dbu)}] [$old getName] \
      [expr {$kept ? "moved to" : "left, not"}] [$new getName] [expr {$near / double($dbu)}] $before $after $mean]
  }
  if {$reverted} { estimate_parasitics -placement }
}

# Arbiter leaf
# Revision B0 adds five flops to the SGL bank arbiter, and they must join an
# existing leaf. The arbiter flops therefore get leaves of their own, at most
# three flops each, placed among them and driven from the nearest net that
# already drives leaf buffers, so that they sit at the registers' level.
set arbiter_leaf_size 3
set leaf_parents {}
foreach root [lsort -unique [lmap entry $arbiter_sinks {lindex $entry 1}]] {
  foreach net [leaf_parent_nets $root] {
    set leaf [lindex [leaf_buffers $net] 0]
    dict set leaf_parents [$net getName] [list $net [[$leaf getInst] getMaster]]
  }
}

set groups {}
set sorted [lsort -command {apply {{a b} {
  expr {[lindex [iterm_xy [lindex $a 0]] 0] - [lindex [iterm_xy [lindex $b 0]] 0]}
}}} $arbiter_sinks]
for {set i 0} {$i < [llength $sorted]} {incr i $arbiter_leaf_size} {
  lappend groups [lrange $sorted $i [expr {$i + $arbiter_leaf_size - 1}]]
}

set leaf_index 0
foreach group $groups {
  set x 0
  set y 0
  foreach entry $group {
    lassign [iterm_xy [lindex $entry 0]] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]

  set best ""
  set best_distance 1e12
  dict for {name parent} $leaf_parents {
    lassign $parent net master
    if {[load_count $net] >= 8} continue
    lassign [iterm_xy [net_driver $net]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf parent with a free load for the arbiter flops" }
  lassign $best parent master

  set buffer [odb::dbInst_create $block $master clkbuf_arbiter_$leaf_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_arbiter_$leaf_index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  foreach entry $group { [lindex $entry 0] connect $leaf }
  puts [format "Arbiter leaf %s: %d flops, driven from %s at %.0f um" [$buffer getName] \
    [llength $group] [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr leaf_index
}

# SRAM early branch
# Each SRAM clock pin is hung on the tree net whose arrival at the pin comes
# closest to the registers' mean less the early branch of the floorplan
# specification. The estimate of wire and pin load misses by up to 0.2 ns, so
# the six best estimates are each tried and timed, and the pin stays on the
# best of them (see the batches below). A tree of buffers alone shrinks the branch at the fast corner
# with the cells, as that derivation assumes. Arrivals here are late ones at
# the slow corner, which carry the SDC's late derate of 5% on every cell and
# wire of the tree, while the clock check reads the mean of early and late.
# The branch is therefore aimed at 1.05 times the early offset in late
# arrivals. Without that, trial 59's tag_ram1 led by 0.680 ns late and 0.647
# ns in the check.
set ::late_derate 1.05

# The tag RAMs lead further than the other SRAMs. The tag compare drives the
# SGL bank address in one cycle, and with equal leads it has no time lent
# (run 61: -1.40 ns after the global route, the tag clocks 0.37 ns after the
# bank clocks). A tree net that clocks one group never clocks the other, so
# that moving one group's pins leaves the other's arrival alone.
proc sram_group {iterm} {
  return [expr {[string match $::env(RXDMA_TAG_RAMS) [[$iterm getInst] getName]] ? "tag" : "sram"}]
}

proc sram_lead {iterm} {
  set early [expr {[sram_group $iterm] eq "tag" ? $::env(RXDMA_TAG_EARLY) : $::env(RXDMA_SRAM_EARLY)}]
  return [expr {$early * $::late_derate}]
}

proc sram_target {sink root} {
  return [expr {[dict get $::sram_means [root_clock $root]] - [sram_lead $sink]}]
}

proc update_means {roots} {
  set ::sram_means {}
  foreach root $roots {
    dict set ::sram_means [root_clock $root] [register_mean [root_clock $root]]
  }
}

proc clocks_other_group {net pin} {
  if {![[[$pin getInst] getMaster] isBlock]} { return 0 }
  set group [sram_group $pin]
  foreach iterm [$net getITerms] {
    if {$iterm eq $pin || ![[[$iterm getInst] getMaster] isBlock]} continue
    if {[sram_group $iterm] ne $group} { return 1 }
  }
  return 0
}
# The SRAM clock pins allow 0.38 ns of slew. A net that meets the arrival
# but breaks the slew limit (ctx_ram0/1 hung 900 um from their driver at
# 0.65 ns in run 10) counts as a miss of 1 ns.
set sram_slew_limit 0.33
set tries 6
update_means [lsort -unique [lmap entry $sram_sinks {lindex $entry 1}]]

proc clocks_sram {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# Candidate nets with a free load, and their driver's arrival. Arbiter leaves
# and SRAM branch buffers take no further load, and with sram_free set, nor
# does a net that already clocks an SRAM.
proc candidate_nets {roots {sram_free 0}} {
  set candidates {}
  foreach root $roots {
    set nets {}
    foreach net [tree_nets $root] {
      if {[string match clknet_arbiter_* [$net getName]] || [string match clknet_sram_* [$net getName]]} continue
      if {$sram_free && [clocks_sram $net]} continue
      set driver [net_driver $net]
      if {$driver eq "" || [load_count $net] >= 8} continue
      lappend nets [list $net [late_arrival $driver]]
    }
    dict set candidates $root $nets
  }
  return $candidates
}

# Candidates for a pin, best estimate first, leaving out those tried
proc ranked_nets {pin root goal count tried} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach candidate [dict get $::candidates $root] {
    lassign $candidate net arrival
    if {$net in $tried || [clocks_other_group $net $pin]} continue
    set near [net_near $pin $net]
    if {$near > 1200 * $dbu} continue
    # Elmore delay of the clock wire (2.49 ohm and 0.145 fF a um), in ns
    set length [expr {$near / double($dbu)}]
    set estimate [expr {$arrival + 0.5 * 2.49 * 0.145e-6 * $length * $length}]
    lappend ranked [list [expr {abs($estimate - $goal)}] $net]
  }
  return [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $item 1}]
}

proc pin_slew {iterm} {
  return [get_property [sta_pin $iterm] slew_max]
}

# Trials in batches, all pins at once. Each entry moves a pin (an SRAM clock
# pin or the input of its branch buffer) and times the SRAM pin. A pin whose
# best trial still misses by more than 40 ps moves its goal by that miss for
# the next batch.
proc hang_trials {pins tries slew_limit {reach_limit 1e12}} {
  for {set batch 0} {$batch < 3} {incr batch} {
    set queue {}
    dict for {pin info} $pins {
      set best [dict get $info best]
      if {[llength $best] && [lindex $best 2] <= 0.04} continue
      if {[llength $best]} {
        dict set pins $pin goal [expr {[dict get $info goal] - [lindex $best 0]}]
      }
      set nets [ranked_nets $pin [dict get $info root] [dict get $pins $pin goal] $tries [dict get $info tried]]
      dict set queue $pin $nets
      dict set pins $pin tried [concat [dict get $info tried] $nets]
    }
    if {![dict size $queue]} break
    for {set trial 0} {$trial < $tries} {incr trial} {
      dict for {pin nets} $queue {
        set net [lindex $nets $trial]
        if {$net eq "" || [load_count $net] >= 8 || [clocks_other_group $net $pin]} continue
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $net
      }
      estimate_parasitics -placement
      dict for {pin nets} $queue {
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set sink [dict get $pins $pin sink]
        set miss [expr {[late_arrival $sink] - [dict get $pins $pin target]}]
        set slew [pin_slew $sink]
        set far [expr {[net_reach $pin $net] > $reach_limit}]
        set score [expr {abs($miss) + ($slew > $slew_limit || $far ? 1.0 : 0.0)}]
        set best [dict get $pins $pin best]
        if {![llength $best] || $score < [lindex $best 2]} {
          dict set pins $pin best [list $miss $net $score]
        }
      }
    }
    dict for {pin info} $pins {
      if {![llength [dict get $info best]]} { error "no tree net within reach of [[$pin getInst] getName]" }
      if {[$pin getNet] ne "NULL"} { $pin disconnect }
      $pin connect [lindex [dict get $info best] 1]
    }
  }
  return $pins
}

set sram_roots [lsort -unique [lmap entry $sram_sinks {lindex $entry 1}]]
set ::candidates [candidate_nets $sram_roots]
set pins {}
foreach entry $sram_sinks {
  lassign $entry pin root
  set target [sram_target $pin $root]
  dict set pins $pin [dict create sink $pin root $root target $target goal $target tried {} best {}]
}
# A pin more than 600 um of routed wire from its net's driver breaks the
# slew limit after the route (run 48: 1,076 to 1,317 um gave 0.78 to 1.04 ns
# at the slow corner), so such a net counts as a miss in the trials.
set sram_reach [expr {600 * $dbu}]
set pins [hang_trials $pins $tries $sram_slew_limit $sram_reach]

# SRAM branch buffers
# The tree may have no net of the right arrival near a pin. In run 29 wr_ram1's
# B_CLK ended on a leaf 0.13 ns late, since the pcie_clk nets early enough lie
# 0.85 to 1.15 mm away in the east strip, and hung there directly the pin broke
# the slew limit (0.37 to 0.43 ns). A pin that still misses its target by more
# than 50 ps, half the check's window, therefore gets a buffer in the channel
# beside it, and the buffer's input is hung by the same trials on a net that
# clocks no other SRAM, so that the others keep their arrival. The input wire
# can reach 1.2 mm, which loads a trunk net and does not shrink at the fast
# corner, so a pin that only breaks the slew limit gets no buffer: park_bank2/3
# so buffered led by 0.21 ns at the fast corner, and the trunk they loaded
# moved park_bank0 by 0.135 ns. A pin whose net lies beyond the reach above
# gets a buffer all the same, because its routed wire breaks the limit.
estimate_parasitics -placement
set misses {}
dict for {pin info} $pins {
  set miss [expr {[late_arrival $pin] - [dict get $info target]}]
  set slew [pin_slew $pin]
  set reach [net_reach $pin [$pin getNet]]
  if {abs($miss) > 0.05 || $reach > $sram_reach} { lappend misses [list $pin $miss $slew] }
}

set buffered {}
set buffer_index 0
foreach item $misses {
  lassign $item pin miss slew
  set info [dict get $pins $pin]
  set net [$pin getNet]
  set box [[$pin getInst] getBBox]
  lassign [iterm_xy $pin] px py
  if {$py - [$box yMin] < [$box yMax] - $py} {
    set y [expr {[$box yMin] - 20 * $dbu}]
  } else {
    set y [expr {[$box yMax] + 20 * $dbu}]
  }
  set buffer [odb::dbInst_create $block [[[net_driver $net] getInst] getMaster] clkbuf_sram_$buffer_index]
  $buffer setLocation $px $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clknet_sram_$buffer_index]
  $branch setSigType CLOCK
  $pin disconnect
  [$buffer findITerm X] connect $branch
  $pin connect $branch
  [$buffer findITerm A] connect $net
  puts [format "SRAM clock %s/%s: %.3f from its target at %.3f ns of slew on %s, branch buffer %s" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $miss $slew [$net getName] [$buffer getName]]
  dict set buffered [$buffer findITerm A] [dict create sink $pin root [dict get $info root] \
    target [dict get $info target] goal {} tried {} best {}]
  incr buffer_index
}
if {[dict size $buffered]} {
  estimate_parasitics -placement
  dict for {input info} $buffered {
    set delay [expr {[late_arrival [dict get $info sink]] - [late_arrival $input]}]
    dict set buffered $input goal [expr {[dict get $info target] - $delay}]
  }
  set ::candidates [candidate_nets $sram_roots 1]
  set buffered [hang_trials $buffered $tries $sram_slew_limit]
}

# Late gated sub-trees
# The tree builder balances each gated sub-tree below its gate, so the gate
# and the sub-tree's own levels come on top of the leaf that clocks the gate.
# With the fitted wire values the gated counters of the register file came
# 0.36 ns after the register mean at the slow corner (run 45). A gate whose
# latest register is more than 0.15 ns late is hung on an earlier tree net
# by the same trials, aiming that register at 0.10 ns after the mean, on
# nets that clock no SRAM.
set gate_late 0.15
set gate_aim 0.10
set net_roots {}
foreach root $sram_roots {
  foreach net [tree_nets $root] { dict set net_roots [$net getName] $root }
}
estimate_parasitics -placement
set means {}
foreach clock [lsort -unique [lmap root $sram_roots {root_clock $root}]] {
  dict set means $clock [register_mean $clock]
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm CLK]
  set output [$inst findITerm GCLK]
  set net [$input getNet]
  if {$net eq "NULL" || [$output getNet] eq "NULL"} continue
  if {![dict exists $net_roots [$net getName]]} continue
  set root [dict get $net_roots [$net getName]]
  set latest ""
  set latest_arrival -1e9
  foreach sub [tree_nets [$output getNet]] {
    foreach iterm [$sub getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} continue
      set arrival [late_arrival $iterm]
      if {$arrival > $latest_arrival} {
        set latest $iterm
        set latest_arrival $arrival
      }
    }
  }
  if {$latest eq ""} continue
  set mean [dict get $means [root_clock $root]]
  if {$latest_arrival - $mean <= $gate_late} continue
  set target [expr {$mean + $gate_aim}]
  set delay [expr {$latest_arrival - [late_arrival $input]}]
  dict set gates $input [dict create sink $latest root $root target $target \
    goal [expr {$target - $delay}] tried {} best {}]
  puts [format "Clock gate %s: latest register %.3f ns after the mean on %s" \
    [$inst getName] [expr {$latest_arrival - $mean}] [$net getName]]
}
if {[dict size $gates]} {
  set ::candidates [candidate_nets $sram_roots 1]
  set gates [hang_trials $gates $tries $sram_slew_limit]
  estimate_parasitics -placement
  dict for {input info} $gates {
    set clock [root_clock [dict get $info root]]
    puts [format "Clock gate %s: latest register %.3f ns after the mean, now on %s" \
      [[$input getInst] getName] [expr {[late_arrival [dict get $info sink]] - [register_mean $clock]}] \
      [[$input getNet] getName]]
  }
}

# SRAM pins again
# A branch buffer or a moved gate loads the trunk nets, and such loads moved
# park_bank0 0.135 ns in run 29. Every SRAM pin, or its branch buffer's
# input, that now misses the target from the new register mean by more than
# 40 ps is tried again. These moves shift the register mean in turn: in
# trial 59 a single round moved it 54 ps earlier after its targets were set,
# and tag_ram1 and sgl_bank2 ended 0.65 ns ahead in the clock check. Rounds
# therefore repeat from the new mean until no pin misses, four at most.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  update_means $sram_roots
  set again_pins {}
  set again_buffered {}
  dict for {pin info} [dict merge $pins $buffered] {
    if {[string match clknet_sram_* [[$pin getNet] getName]]} continue
    set sink [dict get $info sink]
    set target [sram_target $sink [dict get $info root]]
    set miss [expr {[late_arrival $sink] - $target}]
    if {abs($miss) <= 0.04} continue
    set delay [expr {[late_arrival $sink] - [late_arrival $pin]}]
    set entry [dict create sink $sink root [dict get $info root] target $target \
      goal [expr {$target - $delay}] tried {} best {}]
    if {$sink eq $pin} {
      dict set again_pins $pin $entry
    } else {
      dict set again_buffered $pin $entry
    }
    puts [format "SRAM clock %s: %.3f from its target in round %d, tried again" \
      [[[dict get $info sink] getInst] getName] $miss $round]
  }
  if {![dict size $again_pins] && ![dict size $again_buffered]} break
  if {[dict size $again_pins]} {
    set ::candidates [candidate_nets $sram_roots]
    hang_trials $again_pins $tries $sram_slew_limit $sram_reach
  }
  if {[dict size $again_buffered]} {
    set ::candidates [candidate_nets $sram_roots 1]
    hang_trials $again_buffered $tries $sram_slew_limit
  }
}

estimate_parasitics -placement
update_means $sram_roots
dict for {pin info} $pins {
  set target [sram_target $pin [dict get $info root]]
  set arrival [late_arrival $pin]
  set lead [expr {$target + [sram_lead $pin] - $arrival}]
  puts [format "SRAM clock %s/%s: arrival %.3f, target %.3f, %.3f before the register mean (%.3f without the derate), slew %.3f on %s" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $arrival $target \
    $lead [expr {$lead / $::late_derate}] [pin_slew $pin] [[$pin getNet] getName]]
}
