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

# Of equivalent nets, the nearest to a point with a load to spare. The kit
# allows eight loads on a net.
proc pick_net {names x y} {
  set best ""
  set best_key ""
  foreach name $names {
    set net [$::block findNet [odb_name $name]]
    if {$net eq "NULL"} continue
    lassign [net_xy $net] net_x net_y
    set full [expr {[load_count $net] >= 8}]
    set key [list $full [expr {abs($net_x - $x) + abs($net_y - $y)}]]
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

proc patch_net {connection x y} {
  lassign $connection kind name
  switch $kind {
    new {
      set net [$::block findNet [odb_name $name]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block [odb_name $name]] }
      return $net
    }
    a0 { return [pick_net [lrange $connection 1 end] $x $y] }
    clock { return $::leaf }
    default { error "patch connection $connection is not understood" }
  }
}

# Faults are judged within 40 um of the arbiter and in the area cleared
# around it, as on earlier layouts.
set clearing [expr {90 * $dbu}]
set window [expr {40 * $dbu}]
set clearing_box [list [expr {$arbiter_x - $clearing}] [expr {$arbiter_y - $clearing}] \
  [expr {$arbiter_x + $clearing}] [expr {$arbiter_y + $clearing}]]

# Sinks of the new cells
# Each new cell is tied to the register that its output reaches: the cell of
# a moved pin (fc_rx_ready's flop), or else a new flop, which stands beside
# the arbiter as the new flops do. Of
# the equivalent A0 nets that a cell may read, it takes the one nearest that
# register. The patch lists every cell after the cells that drive it.
set sink [dict create]
foreach move $patch_moves {
  lassign $move inst_name pin connection
  dict set sink [lindex $connection 1] [[$block findInst [odb_name $inst_name]] getLocation]
}
set home [dict create]
foreach cell [lreverse $patch_cells] {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  set place [list $arbiter_x $arbiter_y]
  foreach {pin connection} $pins {
    if {$name ni $patch_registers && [[$master findMTerm $pin] getIoType] eq "OUTPUT" &&
        [dict exists $sink [lindex $connection 1]]} {
      set place [dict get $sink [lindex $connection 1]]
    }
  }
  dict set home $name $place
  foreach {pin connection} $pins {
    if {[[$master findMTerm $pin] getIoType] ne "OUTPUT" && [lindex $connection 0] eq "new" &&
        ![dict exists $sink [lindex $connection 1]]} {
      dict set sink [lindex $connection 1] $place
    }
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# New cells
# The flops are the scan flop of the same drive, as scan insertion made them.
set old_insts {}
foreach inst [$block getInsts] { lappend old_insts $inst }
set touched {}
set added {}
set home_of [dict create]
foreach cell $patch_cells {
  lassign $cell name master_name pins
  if {$name in $patch_registers} {
    regsub {^sg13g2_dfrbpq_} $master_name sg13g2_sdfrbpq_ master_name
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master [odb_name $name]]
  if {$inst eq "NULL"} { error "cell $name already exists" }
  dict set home_of $inst [dict get $home $name]
  $inst setLocation $arbiter_x $arbiter_y
  $inst setPlacementStatus PLACED
  lappend added $inst
  foreach {pin connection} $pins {
    set net [patch_net $connection {*}[dict get $home $name]]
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
  set net [patch_net $connection $arbiter_x $arbiter_y]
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
  set enable [pick_net [dict keys $enables] $arbiter_x $arbiter_y]
  [$flop findITerm SCE] connect $enable
  lappend touched $enable
  set previous [[$flop findITerm Q] getNet]
}
set next [lindex $next 0]
$next disconnect
$next connect $previous
puts [format "Scan: %s, then %d new flops, then %s" [$arbiter getName] [llength $patch_registers] \
  [[$next getInst] getName]]

# Nets left without a load
# A moved load can leave its A0 net with nothing but the driver (run 61: the
# arbiter flop's D pin, the only load of lookup_stall_next). The driver stays
# where it is, because the frozen placement allows no A0 cell to go, and only
# the net and its wires are removed, so that the held route gets no net with
# one pin.
set dead_nets {}
set live {}
foreach net [lsort -unique $touched] {
  if {[load_count $net] > 0} {
    lappend live $net
    continue
  }
  lappend dead_nets [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  odb::dbNet_destroy $net
}
set touched $live
puts "A0 nets removed with no load left: [llength $dead_nets] [join $dead_nets { }]"

# Buffers on A0 nets
# A new gate far from the A0 cell that drives its input hangs a long wire on
# a cell that was sized without it (trial 81: _116697_, an inv_1, drove
# 157 fF to the cone of fc_rx_ready). Each A0 net that new gates read
# therefore reaches them through a buffer of their own, which is placed
# beside the driver and sized with the gates. The new flops' reset and scan
# enable nets are left as they are, as those flops stand beside their
# drivers. An A0 net whose every load moved to new gates gets no buffer,
# because no A0 load is left to shield and the buffer would only add a
# stage (the gate in front of start_ok's A0 net on fc_rx_ready's path).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set buffers {}
set buffered [dict create]

proc a0_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $::added} { incr count }
  }
  return $count
}

foreach inst $added {
  if {![string match eco_b0_cell_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] in $added} continue
    if {![dict exists $buffered [$net getName]] && [a0_loads $net] == 0} continue
    if {![dict exists $buffered [$net getName]]} {
      set buffer [odb::dbInst_create $block $buffer_master eco_b0_cell_buffer_[expr {[llength $buffers] + 1}]]
      set output [odb::dbNet_create $block eco_b0_net_buffer_[expr {[llength $buffers] + 1}]]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation {*}[[$driver getInst] getLocation]
      $buffer setPlacementStatus PLACED
      dict set home_of $buffer [[$driver getInst] getLocation]
      lappend buffers $buffer
      lappend touched $output
      dict set buffered [$net getName] $output
    }
    $iterm disconnect
    $iterm connect [dict get $buffered [$net getName]]
  }
}
set added [concat $buffers $added]
puts "Buffers on A0 nets: [llength $buffers]"

global_connect

# Placement areas
# The new cells go beside what they connect to. An area is a square around
# the arbiter, and one around every A0 cell that drives a net the patch reads
# or takes a moved pin, unless that cell already lies well inside an area.
# Without the areas beside the intake, the cone that the patch rebuilds for
# fc_rx_ready stood at the arbiter, 900 um from the flop, and its A0 inputs
# each carried that wire (trial 81: setup -2.441 ns on 846 endpoints, 1,378
# endpoints slower than A0).
set reach [expr {45 * $dbu}]
set areas [list $clearing_box]

proc add_area {x y} {
  set inset [expr {$::reach / 2}]
  foreach area $::areas {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 + $inset && $x < $x1 - $inset && $y > $y0 + $inset && $y < $y1 - $inset} return
  }
  lappend ::areas [list [expr {$x - $::reach}] [expr {$y - $::reach}] [expr {$x + $::reach}] [expr {$y + $::reach}]]
}

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ![$iterm isInputSignal]} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [$other getInst] ni $added} { add_area {*}[[$other getInst] getLocation] }
    }
  }
}
foreach move $patch_moves {
  add_area {*}[[$block findInst [odb_name [lindex $move 0]]] getLocation]
}
set areas_box [list [tcl::mathfunc::min {*}[lmap area $areas {lindex $area 0}]] \
  [tcl::mathfunc::min {*}[lmap area $areas {lindex $area 1}]] \
  [tcl::mathfunc::max {*}[lmap area $areas {lindex $area 2}]] \
  [tcl::mathfunc::max {*}[lmap area $areas {lindex $area 3}]]]
puts "Placement areas: [llength $areas]"

proc in_areas {x0 y0 x1 y1} {
  lassign $::areas_box ax0 ay0 ax1 ay1
  if {$x1 < $ax0 || $x0 > $ax1 || $y1 < $ay0 || $y0 > $ay1} { return 0 }
  foreach area $::areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x1 >= $ax0 && $x0 <= $ax1 && $y1 >= $ay0 && $y0 <= $ay1} { return 1 }
  }
  return 0
}

# Wires in the areas
# A new cell under an A0 wire on Metal1 or Metal2 leaves its pins little
# access, and the router then shorts the new nets to that wire. The shapes of
# every A0 net on those layers are collected here, except those of the nets
# that are routed again anyway. The router's patches are left out, as they
# lie beside a via and within the margin below.
set tech [[ord::get_db] getTech]
set low_layers [list Metal1 Metal2]

proc add_box {layer x0 y0 x1 y1} {
  if {[$layer getName] ni $::low_layers} return
  if {![in_areas $x0 $y0 $x1 $y1]} return
  lappend ::wire_boxes [list [$layer getName] $x0 $y0 $x1 $y1]
  lappend ::wire_owner $::wire_net
}

proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set point ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$point ne ""} {
        lassign $point px py
        set half [expr {[$layer getWidth] / 2}]
        add_box $layer [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
          [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]
      }
      set point [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lassign $point px py
      foreach box [$via getBoxes] {
        add_box [$box getTechLayer] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
          [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]
      }
      if {$layer eq [$via getBottomLayer]} { set layer [$via getTopLayer] } else { set layer [$via getBottomLayer] }
    }
  }
}

set wire_boxes {}
set wire_owner {}
set rerouted [dict create]
foreach net $touched { dict set rerouted [$net getName] 1 }
foreach net [$block getNets] {
  if {[dict exists $rerouted [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set wire_net $net
  wire_shapes $wire
}
puts "A0 wire shapes on Metal1 and Metal2 in the placement areas: [llength $wire_boxes]"

# Free sites
# Each row in the areas gets a state for every site (0 free, 1 taken by an
# A0 cell, 2 by a new cell) and a weight for A0 wires over the site on Metal1
# and on Metal2, with the wire's spacing counted as cover. Metal2 weighs 3,
# since a wire over a pin takes that pin's access, and a clock wire 20 times
# more, so that the router has no cause to move the tree. Filler counts as
# free, and only the filler under a new cell is taken out.
set margin [[$tech findLayer Metal2] getSpacing]
set rows {}
set area_rows [dict create]
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index 0
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      dict lappend area_rows $index $row
      if {$row ni $rows} {
        lappend rows $row
        dict lappend rows_at [$box yMin] $row
      }
    }
    incr index
  }
}
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_origin [[[lindex $rows 0] getBBox] yMin]
set row_state {}
set row_metal1 {}
set row_metal2 {}
foreach row $rows {
  dict set row_state $row [lrepeat [$row getSiteCount] 0]
  dict set row_metal1 $row [lrepeat [$row getSiteCount] 0]
  dict set row_metal2 $row [lrepeat [$row getSiteCount] 0]
}

proc site_span {row x0 x1} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set first [expr {max(0, ($x0 - [$box xMin]) / $site_width)}]
  set last [expr {min([$row getSiteCount] - 1, ($x1 - 1 - [$box xMin]) / $site_width)}]
  return [list $first $last]
}

proc mark_rows {x0 y0 x1 y1 dictionary value} {
  upvar $dictionary sites
  set base [expr {$y0 - ($y0 - $::row_origin) % $::row_height}]
  for {} {$base < $y1} {incr base $::row_height} {
    if {![dict exists $::rows_at $base]} continue
    foreach row [dict get $::rows_at $base] {
      set box [$row getBBox]
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
      lassign [site_span $row $x0 $x1] first last
      set list [dict get $sites $row]
      for {set i $first} {$i <= $last} {incr i} { lset list $i [expr {max([lindex $list $i], $value)}] }
      dict set sites $row $list
    }
  }
}

foreach inst $old_insts {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {![in_areas [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  mark_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] row_state 1
}
foreach box $wire_boxes net $wire_owner {
  lassign $box layer x0 y0 x1 y1
  set weight [expr {([$net getSigType] eq "CLOCK" ? 20 : 1) * ($layer eq "Metal2" ? 3 : 1)}]
  mark_rows [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1 row_[string tolower $layer] $weight
}
set free_state $row_state

# Sites of a master's signal pins, counted from its left edge
proc pin_sites {master site_width} {
  set sites {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} continue
        for {set i [expr {([$box xMin] - $::margin) / $site_width}]} \
            {$i <= ([$box xMax] + $::margin) / $site_width} {incr i} {
          if {$i >= 0 && $i * $site_width < [$master getWidth]} { lappend sites $i }
        }
      }
    }
  }
  return [lsort -integer -unique $sites]
}

# Sites under each signal pin of a master, one list per pin
proc pin_columns {master site_width} {
  set columns {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set sites {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} continue
        for {set i [expr {[$box xMin] / $site_width}]} {$i <= ([$box xMax] - 1) / $site_width} {incr i} {
          lappend sites $i
        }
      }
    }
    lappend columns [lsort -integer -unique $sites]
  }
  return $columns
}

# Placement
# Each new cell takes the position nearest to its connections where no A0
# wire runs on Metal1 across it or on Metal2 over its pins, with a free site
# between it and the next new cell. Metal2 across the rest of a cell is
# normal. A blocked site costs as much as 50 um of wire, so that a cell is
# put under a wire only where no clear position is near. A pin with every
# site under a wire costs 1 mm, because the held route cannot reach it, and
# a pin that a wire crosses 200 um, since the router found no way out of
# such a pin beside a flop's other pins. The flops go first, as they need
# the longest runs of free sites, and then the buffers on A0 nets, which
# stay beside their drivers. The areas are searched nearest first, and
# an area whose distance alone costs more than the best position is skipped.
#
# The first placement knows only the cells placed before, which are the
# drivers, so a gate may stand far from its load. Later placements first
# give every new cell a target, the weighted median of its connections,
# found by turns from the register that the cell reaches, and count each
# cell not yet placed at its target. A pin's wire weighs 1, and 2 on an A0
# net so that a long wire goes on a new net, plus 4 per ns of negative setup
# slack on the estimate, so that the gates of a failing path close up.
set settled 0
set weights [dict create]
set target [dict create]

proc anchors {net inst} {
  set points {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} continue
    if {$other in $::added && $other ni $::placed} {
      if {$::settled} { lappend points [dict get $::target $other] }
      continue
    }
    set box [$other getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc pin_weight {inst iterm} {
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set weight [expr {[dict exists $::weights $pin] ? [dict get $::weights $pin] : 1}]
  set driver [[$iterm getNet] getFirstOutput]
  if {[$iterm isInputSignal] && $driver ne "NULL" && [$driver getInst] ni $::added} {
    set weight [expr {$weight + 1}]
  }
  return $weight
}

proc weighted_median {pairs} {
  set total 0.0
  foreach pair $pairs { set total [expr {$total + [lindex $pair 1]}] }
  set sum 0.0
  foreach pair [lsort -real -index 0 $pairs] {
    set sum [expr {$sum + [lindex $pair 1]}]
    if {$sum >= $total / 2} { return [lindex $pair 0] }
  }
}

proc settle_targets {} {
  set ::target [dict create]
  foreach inst $::added { dict set ::target $inst [dict get $::home_of $inst] }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $::added {
      if {$inst in $::buffers} continue
      lassign [dict get $::target $inst] x y
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set nearest ""
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} continue
          if {$cell in $::added} {
            set point [dict get $::target $cell]
          } else {
            set box [$cell getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance {*}$point] }
        }
        if {$nearest eq ""} continue
        set weight [pin_weight $inst $iterm]
        lappend xs [list [lindex $nearest 1] $weight]
        lappend ys [list [lindex $nearest 2] $weight]
      }
      if {$xs ne ""} { dict set ::target $inst [list [weighted_median $xs] [weighted_median $ys]] }
    }
  }
}

proc area_distance {area nets weights} {
  lassign $area x0 y0 x1 y1
  set total 0
  foreach points $nets weight $weights {
    set nearest ""
    foreach point $points {
      lassign $point px py
      set distance [expr {max(0, $x0 - $px, $px - $x1) + max(0, $y0 - $py, $py - $y1)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set total [expr {$total + $weight * $nearest}]
  }
  return $total
}

proc place_new_cells {} {
  set ::row_state $::free_state
  set ::placed {}
  set ::blocked_sites 0
  set order {}
  set flops [lmap name $::patch_registers {odb_name $name}]
  foreach inst $::added { if {[$inst getName] in $flops} { lappend order $inst } }
  foreach inst $::added { if {$inst ni $order} { lappend order $inst } }
  foreach inst $order {
    set master [$inst getMaster]
    set nets {}
    set weights {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$inst in $::buffers && [$iterm isOutputSignal]} continue
      set points [anchors $net $inst]
      if {$points eq ""} continue
      lappend nets $points
      lappend weights [pin_weight $inst $iterm]
    }
    set candidates {}
    set index 0
    foreach area $::areas {
      lappend candidates [list [area_distance $area $nets $weights] $index]
      incr index
    }
    set best ""
    set best_cost ""
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance index
      if {$best_cost ne "" && $distance >= $best_cost} break
      if {![dict exists $::area_rows $index]} continue
      lassign [lindex $::areas $index] area_x0 area_y0 area_x1 area_y1
      foreach row [dict get $::area_rows $index] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set width [expr {([$master getWidth] + $site_width - 1) / $site_width}]
        set pins [pin_sites $master $site_width]
        set columns [pin_columns $master $site_width]
        set state [dict get $::row_state $row]
        set metal1 [dict get $::row_metal1 $row]
        set metal2 [dict get $::row_metal2 $row]
        lassign [site_span $row $area_x0 $area_x1] first last
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set site [expr {max(1, $first)}]} {$site + $width <= $last} {incr site} {
          if {[lindex $state [expr {$site - 1}]] == 2 || [lindex $state [expr {$site + $width}]] == 2} continue
          set taken 0
          set blocked 0
          for {set i $site} {$i < $site + $width} {incr i} {
            if {[lindex $state $i]} { set taken 1; break }
            incr blocked [lindex $metal1 $i]
          }
          if {$taken} continue
          foreach i $pins {
            if {![lindex $metal1 [expr {$site + $i}]]} { incr blocked [lindex $metal2 [expr {$site + $i}]] }
          }
          set closed 0
          set crossed 0
          foreach pin $columns {
            set open 0
            foreach i $pin {
              if {![lindex $metal1 [expr {$site + $i}]] && ![lindex $metal2 [expr {$site + $i}]]} { incr open }
            }
            if {$open == 0} { incr closed }
            if {$open < [llength $pin]} { incr crossed }
          }
          set x [expr {[$box xMin] + $site * $site_width + [$master getWidth] / 2}]
          set cost [expr {($blocked * 50 + $crossed * 200 + $closed * 1000) * $::dbu}]
          foreach points $nets weight $weights {
            set nearest ""
            foreach point $points {
              lassign $point px py
              set distance [expr {abs($px - $x) + abs($py - $y)}]
              if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            set cost [expr {$cost + $weight * $nearest}]
          }
          if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $row $site $width $blocked $closed $crossed]
            set best_cost $cost
          }
        }
      }
    }
    if {$best eq ""} { error "no free sites in the placement areas for [$inst getName]" }
    lassign $best row site width blocked closed crossed
    set box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + $site * [[$row getSite] getWidth]}] [$box yMin]
    $inst setPlacementStatus PLACED
    set state [dict get $::row_state $row]
    for {set i $site} {$i < $site + $width} {incr i} { lset state $i 2 }
    dict set ::row_state $row $state
    lappend ::placed $inst
    incr ::blocked_sites $blocked
    lassign [$inst getLocation] x y
    puts [format "Placed %s (%s) at %.2f %.2f um, %d sites blocked by A0 wires, %d pins crossed, %d closed" \
      [$inst getName] [$master getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
      $blocked $crossed $closed]
  }
  puts "Sites of the new cells blocked by A0 wires: $::blocked_sites"
}

place_new_cells

# Sizes of the new cells
# The patch brings the cells of the synthesized B0 netlist at their first
# sizes. The new gates are sized on the placement estimate with
# every other cell held, so that no A0 cell changes, and the cells are then
# placed again, since a larger cell may not fit where the smaller one stood.
# Only sizing is allowed, because a buffer or a swapped pin could land on an
# A0 net.
source $::env(LAYER_PARASITICS_FILE)
set gates [get_cells eco_b0_cell_*]
set gate_outputs [get_pins -of_objects $gates -filter "direction == output"]

proc report_new_paths {stage} {
  estimate_parasitics -placement
  set ends [find_timing_paths -path_delay max -through $::gate_outputs -group_path_count 1]
  set worst [get_property [lindex $ends 0] slack]
  puts [format "Worst setup through the new cells, %s: %.3f ns (design %.3f ns, TNS %.1f ns)" \
    $stage $worst [sta::worst_slack -max] [sta::total_negative_slack -max]]
  report_checks -path_delay max -through $::gate_outputs -fields {cap slew fanout} -digits 3
  return [expr {min(0.3, $worst) + [sta::total_negative_slack -max] / 100}]
}

proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} { return 0 }
  return $slack
}

set held {}
foreach inst [$block getInsts] {
  if {[string match eco_b0_cell_* [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
set best_score [report_new_paths "as patched"]
set best_cells [lmap inst $added {list $inst [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]
set settled 1
foreach pass {1 2 3} {
  repair_timing -setup -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
  foreach pin [get_pins -of_objects $gates] {
    set slack [pin_slack $pin]
    if {[get_property $pin direction] eq "input"} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {![string match eco_b0_cell_* [get_full_name [get_cells -of_objects $driver]]]} {
          set slack [expr {min($slack, [pin_slack $driver])}]
        }
      }
    }
    set name [get_full_name $pin]
    set weight [expr {1 + 4 * max(0, -$slack)}]
    if {[dict exists $weights $name]} { set weight [expr {max($weight, [dict get $weights $name])}] }
    dict set weights $name $weight
  }
  settle_targets
  place_new_cells
  set score [report_new_paths "sized and placed again, pass $pass"]
  if {$score > $best_score} {
    set best_score $score
    set best_cells [lmap inst $added {list $inst [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]
  }
}

# The best pass is kept. A pass scores its worst slack through the new cells
# plus a hundredth of the design's TNS, so that one that slows A0 paths
# loses. Slack counts up to 0.3 ns, not 0, so that a pass placed better is
# kept when every new path already passes. The estimate can read 0.2 ns
# above the sign-off (trial 81's A0: fc_rx_ready +0.298 ns against
# +0.098 ns).
foreach entry $best_cells {
  lassign $entry inst master location orient
  if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
  $inst setOrient $orient
  $inst setLocation {*}$location
}
report_new_paths "kept"
foreach inst $held { $inst setDoNotTouch 0 }

# Filler under the new cells
set boxes [lmap inst $added {$inst getBBox}]
set removed_fill 0
foreach inst $old_insts {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {![in_areas [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  foreach cell $boxes {
    if {[$box xMax] > [$cell xMin] && [$box xMin] < [$cell xMax] && [$box yMax] > [$cell yMin] && [$box yMin] < [$cell yMax]} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
puts "Filler cells removed under the new cells: $removed_fill"
check_placement -verbose

# Routing of the changed nets
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Nets whose wires were removed: [llength $touched]"
global_route -end_incremental

# Held route
# The detailed router moves neighbouring wires and clock trunks when it
# routes an ECO on the whole block, and neither wire type FIXED nor
# dont_touch stops it. The changed nets are therefore routed in a scratch
# session from the patched DEF, in which every other net is special with its
# wires as fixed shapes (route_held.tcl), and their wiring is copied back
# here. The scratch session starts from the DEF, whose text also gives it
# the wires' patches.
set held_dir $::env(OBJECTS_DIR)/b0_held
file mkdir $held_dir
set stream [open $held_dir/changed_nets.txt w]
foreach net $touched {
  puts $stream [list net [$net getName]]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    puts $stream [list guide [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
}
close $stream
write_def $held_dir/patched.def

set ::env(B0_HELD_DEF) $held_dir/patched.def
set ::env(B0_HELD_NETS) $held_dir/changed_nets.txt
set ::env(B0_HELD_ROUTED) $held_dir/routed.def
set ::env(B0_HELD_REPORT) $::env(REPORTS_DIR)/b0_held_route_drc.rpt
set ::env(B0_HELD_THREADS) $::env(NUM_CORES)
set ::env(B0_HELD_PASSES) 10
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit [file dirname [info script]]/route_held.tcl \
  > $::env(LOG_DIR)/b0_held_route.log 2>@1
puts [exec grep -E "^(Held route area|Cells outside|Nets held)|DRT-0199" $::env(LOG_DIR)/b0_held_route.log]

# Wiring of the changed nets
# Their statements in the scratch DEF are encoded here as the DEF reader
# would do it: one path per layer run, with TAPER paths at the default width.
proc splice_route {net statement} {
  set tokens [split [string trim [regsub -all {\s+} $statement " "]] " "]
  set rule [$net getNonDefaultRule]
  set start [lsearch -exact $tokens ROUTED]
  if {$start < 0} { error "[$net getName] has no route in the scratch DEF" }
  set tokens [lrange $tokens [expr {$start + 1}] end]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set i 0
  set x ""
  set y ""
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$token in {+ ;}} break
    if {$token eq "NEW"} {
      incr i
      continue
    }
    if {$i == 0 || [lindex $tokens [expr {$i - 1}]] eq "NEW"} {
      set layer [$::tech findLayer $token]
      incr i
      if {[lindex $tokens $i] eq "TAPER"} {
        $encoder newPath $layer ROUTED
        incr i
      } elseif {$rule ne "NULL"} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
      continue
    }
    switch -- $token {
      ( {
        set values [lrange $tokens [expr {$i + 1}] [expr {[lsearch -start $i -exact $tokens )] - 1}]]
        lassign $values px py ext
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        if {$ext eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $ext }
        set i [expr {[lsearch -start $i -exact $tokens )] + 1}]
      }
      RECT {
        $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
        set i [expr {$i + 7}]
      }
      default {
        set via [$::tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$::block findVia $token]] ne "NULL"} {
          $encoder addVia $via
        } else {
          error "[$net getName]: route word $token is not understood"
        }
        incr i
      }
    }
  }
  $encoder end
}

set routed [dict create]
foreach net $touched { dict set routed [$net getName] $net }
set stream [open $held_dir/routed.def]
set in_nets 0
set statement ""
set spliced 0
while {[gets $stream line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[string match "    - *" $line]} {
    set name [lindex [split [string trim $line]] 1]
    set statement ""
  }
  if {![dict exists $routed $name]} continue
  append statement " " $line
  if {[string match "*;" [string trimright $line]]} {
    splice_route [dict get $routed $name] $statement
    incr spliced
  }
}
close $stream
puts "Changed nets routed with A0's wires held: $spliced of [llength $touched]"
if {$spliced != [llength $touched]} { error "the held route returned $spliced of [llength $touched] nets" }

# Faults
# The whole block is checked, with the same checker as the areas beside the
# arbiter, so that its markers compare with those of A0's database.
proc area_markers {box file} {
  drt::check_drc -box $box -output_file $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  return [regexp -all {violation type} $text]
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set block_markers [area_markers $die_box $::env(REPORTS_DIR)/b0_route_drc.rpt]
puts "Markers in the block: $block_markers"
set window_box [list [expr {$arbiter_x - $window}] [expr {$arbiter_y - $window}] \
  [expr {$arbiter_x + $window}] [expr {$arbiter_y + $window}]]
puts "Markers within 40 um of the arbiter: [area_markers $window_box $::env(REPORTS_DIR)/b0_window_drc.rpt]"
puts "Markers in the arbiter's area: [area_markers $clearing_box $::env(REPORTS_DIR)/b0_clearing_drc.rpt]"

# Antennas
# Only the changed nets are judged, because A0 leaves a few nets of its own
# over the rule. A repair here would route the whole block again, so a
# changed net over the rule stops the ECO.
set antenna_nets 0
foreach net $touched {
  if {[check_antennas -net [$net getName]]} { incr antenna_nets }
}
puts "Changed nets over the antenna rule: $antenna_nets"
if {$antenna_nets} { error "$antenna_nets changed nets are over the antenna rule" }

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
puts [format "ECO B0: %d cells added, %d A0 nets removed with no load left, %d filler cells removed under the new cells, %d nets routed with A0's wires held, %d markers in the block" \
  [llength $added] [llength $dead_nets] $removed_fill $spliced $block_markers]
