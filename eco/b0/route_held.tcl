# Route of the B0 changed nets with every other net held as it is

set_thread_count $::env(B0_HELD_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(B0_HELD_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Changed nets and their guides
set changed [dict create]
set guides {}
set stream [open $::env(B0_HELD_NETS)]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    net {
      set net [$block findNet [lindex $line 1]]
      if {$net eq "NULL"} { error "changed net [lindex $line 1] is not in the patched DEF" }
      dict set changed [$net getName] $net
    }
    guide { lappend guides [list $net {*}[lrange $line 1 end]] }
  }
}
close $stream

# Area of the route
# Only what lies near the changed nets is kept, so that the router's pin
# access covers a few thousand cells and not the whole block. The area is
# the set of 7.2 um tiles within three tiles of a guide or a pin of a
# changed net.
set tile 7200
set reach 3
set area [dict create]
proc add_area {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::tile - $::reach}]} {$i <= $x1 / $::tile + $::reach} {incr i} {
    for {set j [expr {$y0 / $::tile - $::reach}]} {$j <= $y1 / $::tile + $::reach} {incr j} {
      dict set ::area $i,$j 1
    }
  }
}
foreach guide $guides {
  lassign $guide net layer via_layer x0 y0 x1 y1
  add_area $x0 $y0 [expr {$x1 - 1}] [expr {$y1 - 1}]
}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    add_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    add_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts [format "Held route area: %d tiles of 7.2 um" [dict size $area]]

proc outside {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::tile}]} {$i <= $x1 / $::tile} {incr i} {
    for {set j [expr {$y0 / $::tile}]} {$j <= $y1 / $::tile} {incr j} {
      if {[dict exists $::area $i,$j]} { return 0 }
    }
  }
  return 1
}

set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[outside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Cells outside the area removed: $removed"

# Patches of the held nets
# The Tcl interface cannot read a patch from a wire, so the patches are
# taken from the DEF text, where each stands on its own line.
set patches [dict create]
set stream [open $::env(B0_HELD_DEF)]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[string match "    - *" $line]} {
    set name [lindex [split [string trim $line]] 1]
  } elseif {[string first " RECT " $line] >= 0} {
    if {[regexp {(?:ROUTED|NEW) (\S+) (?:TAPER )?\( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
          $line -> layer x y dx0 dy0 dx1 dy1]} {
      dict lappend patches $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    } else {
      error "patch not understood: $line"
    }
  }
}
close $stream

# Held nets
# Every other signal net becomes special, with its wires in the area as
# special wires, so that the router treats them as fixed shapes. A special
# box is read by the router as a centre line and a width, so each one is made
# with square ends (STRIPE) and an even width.
proc held_box {swire layer x0 y0 x1 y1} {
  if {[outside $x0 $y0 $x1 $y1]} return
  if {$x1 - $x0 >= $y1 - $y0} {
    if {($y1 - $y0) % 2} { incr y1 }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $::odb::dbSBox_HORIZONTAL
  } else {
    if {($x1 - $x0) % 2} { incr x1 }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $::odb::dbSBox_VERTICAL
  }
  incr ::held_shapes
}

proc held_via {swire via x y} {
  if {[outside $x $y $x $y]} return
  odb::dbSBox_create $swire $via $x $y STRIPE
  incr ::held_shapes
}

# Segments are drawn as the router reads a routed net: half the wire width
# beyond each end unless the point gives its own extension.
proc held_segment {swire layer width x0 y0 e0 x1 y1 e1} {
  set half [expr {$width / 2}]
  if {$e0 eq ""} { set e0 $half }
  if {$e1 eq ""} { set e1 $half }
  if {$x0 > $x1 || $y0 > $y1} {
    lassign [list $x1 $y1 $e1 $x0 $y0 $e0] x0 y0 e0 x1 y1 e1
  }
  if {$y0 == $y1} {
    held_box $swire $layer [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y1 + $half}]
  } else {
    held_box $swire $layer [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x1 + $half}] [expr {$y1 + $e1}]
  }
}

proc segment_width {layer rule x0 y0 x1 y1} {
  if {$rule ne "" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
    return [$layer_rule getWidth]
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {($horizontal && $y0 != $y1) || (!$horizontal && $x0 != $x1)} {
    return [$layer getWrongWayWidth]
  }
  return [$layer getWidth]
}

proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set rule ""
  set point ""
  set points [dict create]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 - 2 - 3 {
        set layer [$decoder getLayer]
        set rule ""
        set point ""
      }
      1 {
        set layer [$decoder getLayer]
        set rule ""
        set point [lrange [dict get $points [$decoder getJunctionValue]] 0 1]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext ""
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$point ne ""} {
          lassign $point px py pext
          set width [segment_width $layer $rule $px $py $x $y]
          held_segment $swire $layer $width $px $py $pext $x $y $ext
        }
        set point [list $x $y $ext]
        dict set points [$decoder getJunctionId] $point
      }
      6 - 7 {
        if {$op == 6} { set via [$decoder getVia] } else { set via [$decoder getTechVia] }
        lassign $point px py
        held_via $swire $via $px $py
        if {$layer eq [$via getBottomLayer]} { set layer [$via getTopLayer] } else { set layer [$via getBottomLayer] }
        set point [list $px $py ""]
        dict set points [$decoder getJunctionId] $point
      }
      11 { set rule [[$decoder getRule] getNonDefaultRule] }
    }
  }
  if {[dict exists $::patches [$net getName]]} {
    foreach patch [dict get $::patches [$net getName]] {
      lassign $patch layer x0 y0 x1 y1
      held_box $swire [$::tech findLayer $layer] $x0 $y0 $x1 $y1
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held_shapes 0
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  hold_net $net
  incr held_nets
}
puts "Nets held: $held_nets, with $held_shapes shapes in the area"

# Guides of the changed nets, as the global route of the ECO laid them
foreach guide $guides {
  lassign $guide net layer via_layer x0 y0 x1 y1 congested to_term jumper
  set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsConnectedToTerm $to_term
  $guide setIsJumper $jumper
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(B0_HELD_REPORT) -droute_end_iter $::env(B0_HELD_PASSES) -verbose 1

# Wiring of the changed nets, read back by eco.tcl
write_def $::env(B0_HELD_ROUTED)
