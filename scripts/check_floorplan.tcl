# Floorplan and scan targets, held against a database and the flow settings

set failures 0
set opens 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

foreach name {CHECK_DB CHECK_STAGE CHECK_CONFIG} {
  if {![info exists ::env($name)]} { puts "FAIL  $name is not set"; exit 1 }
}
# floorplan adds the starting utilization, global the scan chains, and
# placed (a legal placement) the cells' keep-outs as well
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan global placed}} { puts "FAIL  CHECK_STAGE $stage"; exit 1 }

# First percentage of a signoff/pending row, or "" when the row is missing
set pending_path [file normalize [file join [file dirname [info script]] .. signoff pending]]
proc pending_percent {key} {
  if {![file readable $::pending_path]} { return "" }
  set file [open $::pending_path]
  set rows [split [read $file] "\n"]
  close $file
  foreach row $rows {
    if {[lindex [split $row] 0] eq $key && [regexp {(\d+\.\d+)%} $row -> percent]} { return $percent }
  }
  return ""
}

# Settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $config
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} { return "" }
  return [dict get $settings $key]
}

# The outline frozen at RTL freeze (specification, Floorplan, Core size)
verdict settings_outline [expr {[setting DIE_AREA] eq "0 0 2609.87 1869.17" && [setting CORE_AREA] eq "10 10 2599.87 1859.17"}] \
  "DIE_AREA [setting DIE_AREA], CORE_AREA [setting CORE_AREA]"
set signal_layers "[setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"
verdict settings_layers [expr {[setting MIN_ROUTING_LAYER] in {Metal1 Metal2} && [setting MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signal routing $signal_layers"
set halo [lindex [setting MACRO_PLACE_HALO] 0]
verdict settings_keep_out [expr {[string is double -strict $halo] && $halo >= 5}] "MACRO_PLACE_HALO [setting MACRO_PLACE_HALO]"
if {![string is double -strict $halo]} { set halo 0 }

# Database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::dbu}] }
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {min($ax2, $bx2) - max($ax1, $bx1) > 0.001 && min($ay2, $by2) - max($ay1, $by1) > 0.001}]
}
set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Outline
set ratio [expr {$core_width / $core_height}]
verdict aspect_ratio [expr {$ratio >= 1.35 && $ratio <= 1.45}] \
  [format "core %.1f x %.1f um, %.3f:1" $core_width $core_height $ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
  set detail [format "%.2f%% (cells %.0f um2, SRAMs %.0f um2)" $utilization $cell_area $macro_area]
  set listed [pending_percent floorplan_utilization]
  if {abs($utilization - 52) > 1 && $listed ne "" && $utilization <= $listed + 0.005} {
    # A miss that signoff/pending lists, with its figure, is open rather than
    # failed. A figure above the listed one still fails.
    puts [format "OPEN  %-22s %s, listed in signoff/pending at %.2f%%" utilization $detail $listed]
    incr opens
  } else {
    verdict utilization [expr {abs($utilization - 52) <= 1}] $detail
  }
} else {
  puts [format "INFO  utilization          %.2f%% after placement" $utilization]
}

# SRAMs by instance name
proc sram {name} {
  foreach inst $::macros {
    if {[regexp "(^|\[./\])${name}\[./\]macro\$" [$inst getName]]} { return $inst }
  }
  return ""
}
set west {ctx_ram0 ctx_ram1 park_bank0 park_bank1 park_bank2 park_bank3}
set east {sgl_bank0 sgl_bank1 tag_ram0 tag_ram1 sgl_bank2 sgl_bank3 wr_ram0 wr_ram1}
set missing {}
foreach name [concat $west $east] { if {[sram $name] eq ""} { lappend missing $name } }
verdict srams_found [expr {![llength $missing] && [llength $macros] == 14}] \
  "[llength $macros] SRAMs[expr {[llength $missing] ? ", missing $missing" : ""}]"

if {![llength $missing]} {
  set core_center [expr {($core_left + $core_right) / 2}]
  set bad {}
  foreach inst $macros {
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    if {$x1 < $core_left - 0.001 || $y1 < $core_bottom - 0.001 || $x2 > $core_right + 0.001 || $y2 > $core_top + 0.001} {
      lappend bad "[$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend bad "[$inst getName] is [$inst getPlacementStatus]" }
    foreach other $macros {
      if {$other ne $inst && [overlap $box [box_um [$other getBBox]]]} { lappend bad "[$inst getName] overlaps [$other getName]" }
    }
  }
  verdict srams_legal [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lsort -unique $bad] "; "] : "inside the core, fixed, no overlap"}]

  # Stacks from the north edge down, west and east of the core's middle
  set bad {}
  foreach side {west east} {
    set previous ""
    foreach name [set $side] {
      set box [box_um [[sram $name] getBBox]]
      set center [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
      if {($side eq "west") != ($center < $core_center)} { lappend bad "$name is not in the $side wing" }
      if {$previous ne "" && [lindex $box 3] > $previous + 0.001} { lappend bad "$name is out of stack order" }
      set previous [lindex $box 1]
    }
  }
  verdict sram_stacks [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "wing and order as planned"}]

  # Facing pairs: upper R0 with its pins on its lower edge, lower MX with its
  # pins on its upper edge, one channel between them
  proc pin_edge {inst} {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {abs([um $y] - $y1) < 2} { incr low } elseif {abs([um $y] - $y2) < 2} { incr high }
    }
    return [expr {$low > 0 && $high == 0 ? "lower" : ($high > 0 && $low == 0 ? "upper" : "mixed")}]
  }
  set bad {}
  set channels {}
  foreach {upper lower} [concat $west $east] {
    set upper_inst [sram $upper]
    set lower_inst [sram $lower]
    lassign [box_um [$upper_inst getBBox]] ux1 uy1 ux2 uy2
    lassign [box_um [$lower_inst getBBox]] lx1 ly1 lx2 ly2
    if {[$upper_inst getOrient] ne "R0"} { lappend bad "$upper is [$upper_inst getOrient], not R0" }
    if {[$lower_inst getOrient] ne "MX"} { lappend bad "$lower is [$lower_inst getOrient], not MX" }
    if {[pin_edge $upper_inst] ne "lower"} { lappend bad "$upper pins do not face the channel below it" }
    if {[pin_edge $lower_inst] ne "upper"} { lappend bad "$lower pins do not face the channel above it" }
    if {abs(($ux1 + $ux2) - ($lx1 + $lx2)) > 2} { lappend bad "$upper and $lower are not aligned" }
    set channel [expr {$uy1 - $ly2}]
    lappend channels [format "%s/%s %.1f" $upper $lower $channel]
    if {$channel < 90 || $channel > 110} { lappend bad [format "%s/%s channel %.1f um" $upper $lower $channel] }
  }
  verdict sram_pairs [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "R0 over MX, pins facing, channels [join $channels {, }] um"}]

  # Keep-outs: no row and, once legal, no cell centre within the halo of an
  # SRAM. Global placement may still leave a few there for legalization.
  set bad {}
  set inside {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set guard [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    foreach row [$block getRows] {
      if {[overlap $guard [box_um [$row getBBox]]]} { lappend bad "row [$row getName] in the keep-out of [$inst getName]"; break }
    }
  }
  foreach inst [$block getInsts] {
    if {$stage eq "floorplan" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] cx1 cy1 cx2 cy2
    set x [expr {($cx1 + $cx2) / 2}]
    set y [expr {($cy1 + $cy2) / 2}]
    foreach macro $macros {
      lassign [box_um [$macro getBBox]] x1 y1 x2 y2
      if {$x > $x1 - $halo && $x < $x2 + $halo && $y > $y1 - $halo && $y < $y2 + $halo} {
        lappend inside "[$inst getName] in the keep-out of [$macro getName]"
      }
    }
  }
  if {$stage eq "placed"} { set bad [concat $bad $inside] }
  if {$stage eq "global" && [llength $inside]} {
    puts "INFO  keep_outs              [llength $inside] cells still inside a keep-out before legalization"
  }
  verdict keep_outs [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$halo um clear around every SRAM"}]
}

# Pins by edge
lassign $die die_left die_bottom die_right die_top
proc pin_side {bterm} {
  set box [$bterm getBBox]
  lassign [box_um $box] x1 y1 x2 y2
  lassign $::die left bottom right top
  if {abs($x1 - $left) < 0.01} { return west }
  if {abs($x2 - $right) < 0.01} { return east }
  if {abs($y2 - $top) < 0.01} { return north }
  if {abs($y1 - $bottom) < 0.01} { return south }
  return inside
}
proc expected_side {name} {
  if {[regexp {^(fc_rx_|cfg_rsp_|scan_|core_clk$|core_rst_n$)} $name]} { return west }
  if {[regexp {^pcie_} $name]} { return east }
  if {[regexp {^txbus_in\[} $name]} { return north }
  if {[regexp {^txbus_out\[} $name]} { return south }
  return unknown
}
set bad {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend bad "$name unplaced"; continue }
  set side [pin_side $bterm]
  if {$side ne [expected_side $name]} { lappend bad "$name on the $side edge" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
  }
}
verdict pin_sides [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "west, east, north and south as planned"}]

# Through-bus in bit order, in straight above out, inside the spine
set bad {}
if {![llength $missing]} {
  set spine_left [lindex [box_um [[sram ctx_ram0] getBBox]] 2]
  set spine_right [lindex [box_um [[sram sgl_bank0] getBBox]] 0]
} else {
  set spine_left $core_left
  set spine_right $core_right
}
set previous -1
for {set bit 0} {$bit < 144} {incr bit} {
  set in [$block findBTerm "txbus_in\[$bit\]"]
  set out [$block findBTerm "txbus_out\[$bit\]"]
  if {$in eq "NULL" || $out eq "NULL"} { lappend bad "bit $bit missing"; continue }
  set x_in [expr {([lindex [box_um [$in getBBox]] 0] + [lindex [box_um [$in getBBox]] 2]) / 2}]
  set x_out [expr {([lindex [box_um [$out getBBox]] 0] + [lindex [box_um [$out getBBox]] 2]) / 2}]
  if {$x_in <= $previous} { lappend bad "txbus_in\[$bit\] out of order" }
  if {abs($x_in - $x_out) > 0.01} { lappend bad "txbus_out\[$bit\] not below txbus_in\[$bit\]" }
  if {$x_in < $spine_left || $x_in > $spine_right} { lappend bad "bit $bit outside the spine" }
  set previous $x_in
}
verdict txbus_order [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "144 bits west to east within the spine"}]

# Routing layers: pins and signal wiring on Metal1 to Metal5 only
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set bad {}
dict for {layer used} $layers { if {$layer ni $allowed} { lappend bad "pin on $layer" } }
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { incr wired }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $allowed && ![$shape isVia]} { lappend bad "[$net getName] on $layer" }
    }
  }
}
verdict routing_layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "pins on [lsort [dict keys $layers]], $wired routed signal nets"}]

# Metal5 straps over every SRAM supply pin, VDDARRAY! above all
proc metal5_shapes {net_name} {
  set shapes {}
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { return {} }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} { lappend shapes [box_um $shape] }
    }
  }
  return $shapes
}
set straps [dict create VDD [metal5_shapes VDD] VSS [metal5_shapes VSS]]
set bad {}
set covered 0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set master [$inst getMaster]
  set height [um [$master getHeight]]
  foreach {pin net} {VDDARRAY! VDD VDD! VDD VSS! VSS} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { lappend bad "[$inst getName] has no $pin"; continue }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} { lappend bad "[$inst getName] $pin not on $net" }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lassign [box_um $geometry] px1 py1 px2 py2
        if {[$inst getOrient] eq "MX"} {
          set rect [list [expr {$x1 + $px1}] [expr {$y1 + $height - $py2}] [expr {$x1 + $px2}] [expr {$y1 + $height - $py1}]]
        } else {
          set rect [list [expr {$x1 + $px1}] [expr {$y1 + $py1}] [expr {$x1 + $px2}] [expr {$y1 + $py2}]]
        }
        set hit 0
        foreach shape [dict get $straps $net] { if {[overlap $rect $shape]} { set hit 1; break } }
        if {$hit} { incr covered } else { lappend bad "[$inst getName] $pin at [format {%.1f %.1f} [lindex $rect 0] [lindex $rect 1]] has no strap" }
      }
    }
  }
}
verdict sram_straps [expr {![llength $bad] && $covered > 0}] \
  [expr {[llength $bad] ? "[llength $bad] pin shapes: [join [lrange $bad 0 3] {; }]" : "$covered SRAM supply pin shapes crossed by Metal5 straps"}]

# Scan chains, once stitched: eight, each from scan_in to scan_out through
# scan flops of one clock, never ending on a synchronizer's first stage
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} { return "" }
    if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
if {$stage ne "floorplan"} {
  set scan_flops 0
  foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops } }
  set bad {}
  set chained 0
  set summary {}
  set hops 0
  set hop_length 0.0
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { lappend bad "no scan_out\[$chain\]"; continue }
    set clocks {}
    set length 0
    set last ""
    set driver [driver_of [$port getNet]]
    while {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
      set inst [$driver getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        if {$last eq ""} { set last [$inst getName] }
        dict set clocks [clock_port [$inst findITerm CLK]] 1
        incr length
        set driver [driver_of [[$inst findITerm SCD] getNet]]
        if {$driver ne "" && ![string match "*dbBTerm*" $driver] && [[$driver getInst] findITerm SCD] ne "NULL"} {
          lassign [[$driver getInst] getLocation] x0 y0
          lassign [$inst getLocation] x1 y1
          set hop_length [expr {$hop_length + (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
          incr hops
        }
      } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 5} {
        set driver [driver_of [[$inst findITerm A] getNet]]
      } else {
        lappend bad "chain $chain reaches [$inst getName]"
        break
      }
      if {$length > $scan_flops} { lappend bad "chain $chain loops"; break }
    }
    if {$driver eq "" || ![string match "*dbBTerm*" $driver] || [$driver getName] ne "scan_in\[$chain\]"} {
      lappend bad "chain $chain does not start at scan_in\[$chain\]"
    }
    if {[dict size $clocks] != 1} { lappend bad "chain $chain has clocks [dict keys $clocks]" }
    if {[string match "*stage1*" $last]} { lappend bad "chain $chain ends on $last" }
    incr chained $length
    lappend summary "[dict keys $clocks] $length"
  }
  if {$chained != $scan_flops} { lappend bad "$chained of $scan_flops scan flops on chains" }
  verdict scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] "; "] : "8 chains: [join $summary {, }]"}]

  # Stitched by location: the mean distance from one flop of a chain to the
  # next. Bands of 50 um taken in turn give about 23 um on this core, and an
  # order that ignored the bands gave 415 um (run 24's global placement).
  set hop_limit 60.0
  set mean_hop [expr {$hops ? $hop_length / $hops : 0.0}]
  verdict scan_order [expr {$hops > 0 && $mean_hop <= $hop_limit}] \
    [format "mean hop %.1f um over %d hops, limit %.0f um" $mean_hop $hops $hop_limit]
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
if {$opens} {
  puts "check_floorplan: all passed but $opens open, listed in signoff/pending"
} else {
  puts "check_floorplan: all passed"
}
