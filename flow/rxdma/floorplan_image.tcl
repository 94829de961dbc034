# Boxes of the finished block for the floorplan picture: kind, x1 y1 x2 y2 in um, and a label

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IMAGE_BOXES) w]

proc write_box {kind x1 y1 x2 y2 {label ""}} {
  puts $::out [format "%s %.2f %.2f %.2f %.2f %s" $kind [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}] \
    [expr {$x2 / $::dbu}] [expr {$y2 / $::dbu}] $label]
}

proc write_rect {kind box {label ""}} {
  write_box $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $label
}

write_rect die [$block getDieArea]

# Standard cells faint, SRAMs with their names
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    regsub {\.macro$} [$inst getName] {} name
    write_rect sram [$inst getBBox] [lindex [split $name .] end]
    lappend srams $inst
  } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    write_rect cell [$inst getBBox]
  }
}

# Channels between facing pairs, found as the channel check finds them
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
  write_box channel [expr {max([$top xMin], [$bottom xMin])}] [$bottom yMax] \
    [expr {min([$top xMax], [$bottom xMax])}] [$top yMin]
}

# Spine between the wings, and the through-bus corridor from its pins
set die [$block getDieArea]
set west_edge 0
set east_edge [$die xMax]
foreach inst $srams {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$center < [$die xMax] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
write_box spine $west_edge [$die yMin] $east_edge [$die yMax]
set corridor_left [$die xMax]
set corridor_right 0
foreach bterm [$block getBTerms] {
  if {![string match txbus_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set corridor_left [expr {min($corridor_left, [$box xMin])}]
  set corridor_right [expr {max($corridor_right, [$box xMax])}]
}
write_box corridor $corridor_left [$die yMin] $corridor_right [$die yMax]

# TopMetal1 stripes of the grid
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] ne "TopMetal1"} continue
      write_box stripe [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
    }
  }
}

# Signal pins by interface
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    fc_rx_* - cfg_rsp_* { set kind pin_frame }
    pcie_* { set kind pin_pcie }
    txbus_* { set kind pin_txbus }
    default { set kind pin_other }
  }
  write_rect $kind [$bterm getBBox]
}
close $out
