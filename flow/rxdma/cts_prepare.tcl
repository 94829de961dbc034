# Clock sinks kept out of the tree builder

# The tree builder ignores set_clock_latency on pins and would put the SRAMs
# on a macro tree of its own, balanced to the registers. Their clock pins are
# therefore taken off the clock nets here and hung on the finished tree at the
# early offset by cts_branches.tcl. The SGL bank arbiter's flops are taken off
# too, so that their leaf can be built with room for the flops of revision B0.
# Each detached instance keeps its net's name in a property, which survives a
# write of the database.
set block [ord::get_db_block]

proc detach_clock_pin {iterm role} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set inst [$iterm getInst]
  set property "rxdma_clock_[[$iterm getMTerm] getName]"
  set old [odb::dbStringProperty_find $inst $property]
  if {$old ne "NULL"} { odb::dbProperty_destroy $old }
  odb::dbStringProperty_create $inst $property "$role [$net getName]"
  $iterm disconnect
  return 1
}

# SRAM clock pins
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      incr sram_pins [detach_clock_pin $iterm sram]
    }
  }
}

# SGL bank arbiter flops
set arbiter_flops 0
foreach inst [$block getInsts] {
  if {![string match $::env(RXDMA_ARBITER_CELLS) [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  incr arbiter_flops [detach_clock_pin $clock arbiter]
}
if {$arbiter_flops == 0} {
  error "no flop matches $::env(RXDMA_ARBITER_CELLS)"
}
puts "Clock pins kept out of the tree: $sram_pins on SRAMs, $arbiter_flops on arbiter flops"
