# SRAM placement: facing pairs in two wings, from the core outline

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Main sizes
# The west strip holds the intake registers beside the fc_rx pins, the east
# strip the PCIe side beside its pins. The wings follow, and the spine takes
# what is left in the middle. Pairs share a channel that their pins face.
# The east strip is wider than the plan's 164 um. In run 10's global route
# its vertical layers overflowed over the whole height (up to 17,751 in one
# 130 um tile beside the SGL and tag channels), because every connection
# between the PCIe pins, the PCIe side and the wing's channels runs there.
set west_strip 120.0
set east_strip 300.0
set channel 100.0
# Stacked pairs meet back to back. Each SRAM's NWell runs to its outline, so
# abutted SRAMs broke the kit's NWell spacing (NW.b1, 1.8 um between NWells
# of different nets) and Metal2 spacing (M2.b, 0.05 um between the two
# SRAMs' edge shapes) along every shared edge, 774 and 3,869 times in run 35.
# The gap is one global-route tile (7.2 um), so that every SRAM edge keeps
# its place on the router's grid. With 2 um, one Metal5 tile at the tag
# channel's east mouth stayed one track over for 15 of the router's 30
# extra iterations and the global route failed (run 38).
set back_gap 7.2
set keep_out [lindex $::env(MACRO_PLACE_HALO) 0]
set wing_width [expr {784.48 + 2 * $keep_out}]
set west_center [expr {$core_left + $west_strip + $wing_width / 2}]
set east_center [expr {$core_right - $east_strip - $wing_width / 2}]

proc sram {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM instance for $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc height {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc width {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place a pair, upper R0 and lower MX with its top edge at top, around one
# channel. Returns the y of the pair's lower edge.
proc place_pair {upper lower center top channel} {
  set upper_inst [sram $upper]
  set lower_inst [sram $lower]
  set upper_y [expr {$top - [height $upper_inst]}]
  set lower_y [expr {$upper_y - $channel - [height $lower_inst]}]
  place_macro -macro_name [$upper_inst getName] -orientation R0 \
    -location [list [expr {$center - [width $upper_inst] / 2}] $upper_y]
  place_macro -macro_name [$lower_inst getName] -orientation MX \
    -location [list [expr {$center - [width $lower_inst] / 2}] $lower_y]
  return $lower_y
}

proc pair_height {upper lower channel} {
  return [expr {[height [sram $upper]] + $channel + [height [sram $lower]]}]
}

# West wing
set west_top [place_pair ctx_ram0 ctx_ram1 $west_center $core_top $channel]
set west_bottom [expr {$core_bottom + [pair_height park_bank2 park_bank3 $channel]}]
place_pair park_bank2 park_bank3 $west_center $west_bottom $channel
set west_bottom [expr {$west_bottom + $back_gap + [pair_height park_bank0 park_bank1 $channel]}]
place_pair park_bank0 park_bank1 $west_center $west_bottom $channel

# East wing
set east_top [place_pair sgl_bank0 sgl_bank1 $east_center $core_top $channel]
set east_top [place_pair tag_ram0 tag_ram1 $east_center [expr {$east_top - $back_gap}] $channel]
set east_top [place_pair sgl_bank2 sgl_bank3 $east_center [expr {$east_top - $back_gap}] $channel]
set east_bottom [expr {$core_bottom + [pair_height wr_ram0 wr_ram1 $channel]}]
place_pair wr_ram0 wr_ram1 $east_center $east_bottom $channel

# The logic regions between the stacks take what the outline leaves, so a
# core that is too short for the stacks stops the flow here.
set west_logic [expr {$west_top - $west_bottom}]
set east_logic [expr {$east_top - $east_bottom}]
set spine [expr {($east_center - $west_center) - $wing_width}]
puts [format "Floorplan: west logic %.1f um, east logic band %.1f um, spine %.1f um" \
  $west_logic $east_logic $spine]
if {$west_logic < 300 || $east_logic < 200 || $spine < 250} {
  error "core [expr {$core_right - $core_left}] x [expr {$core_top - $core_bottom}] um is too small for the SRAM stacks"
}
