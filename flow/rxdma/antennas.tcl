# Antenna diodes at the SRAM boundary, before global routing

# The layer adjustments are read again, so that a database placed before
# they changed routes with the present ones.
source $::env(FASTROUTE_TCL)

# The SRAM abstracts carry no antenna areas, so check_antennas passes nets
# that cross the SRAM edge while the layout can break the rule. Every SRAM
# input gets a diode beside its pin, and every gate that an SRAM output drives
# gets one beside the gate. Nets driven by a tie cell are left out, because
# the tie cell's own diffusion discharges them.
set block [ord::get_db_block]
set ::antenna_diode [[ord::get_db] findMaster sg13g2_antennanp]

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::antenna_diode antenna_sram_$::diode_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diode_count
}

set ::diode_count 0
set sram_inputs 0
set driven_gates 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [tied $net]} continue
    if {[$iterm isInputSignal]} {
      # At the pin, against the SRAM's pin edge. Legalization moves it past
      # the keep-out into the nearest row of the channel.
      lassign [$iterm getAvgXY] found x y
      set y [expr {[$sram getOrient] eq "MX" ? [$box yMax] : [$box yMin] - [$::antenna_diode getHeight]}]
      add_diode $net $x $y
      incr sram_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
        incr driven_gates
      }
    }
  }
}
puts "Antenna diodes: $sram_inputs beside SRAM inputs, $driven_gates beside gates driven by SRAMs"

global_connect
detailed_placement
check_placement -verbose
