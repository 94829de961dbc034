# Seeded faults for the B0 checks, each written as a copy of a database

foreach name {FAULT_KIND FAULT_IN FAULT_OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc logic_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match clk* [$inst getName]]} continue
    lappend cells $inst
  }
  return $cells
}

proc first_of {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { return $inst }
  }
  error "no instance of $pattern"
}

proc nudge {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

proc arbiter_leaf {} {
  set flop [$::block findInst {u_core.u_sgl_cache.u_arbiter.lookup_stall$_DFF_PN0_}]
  if {$flop eq "NULL"} { error "the arbiter's A0 flop is missing" }
  return [[$flop findITerm CLK] getNet]
}

switch $::env(FAULT_KIND) {
  cells {
    # 147 cells moved by a site, one flipped, one resized, one added and one
    # removed: 151 changes, one over the limit, one of each kind
    set cells [logic_cells]
    set inverter [first_of sg13g2_inv_1]
    set cells [lmap inst $cells { if {$inst eq $inverter} continue; set inst }]
    foreach inst [lrange $cells 0 146] { nudge $inst $site 0 }
    set flipped [lindex $cells 147]
    $flipped setOrient [expr {[$flipped getOrient] eq "R0" ? "MX" : "R0"}]
    $inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
    odb::dbInst_destroy [lindex $cells 148]
    set added [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] check_fault_added]
    $added setLocation {*}[[lindex $cells 149] getLocation]
    $added setPlacementStatus PLACED
  }
  frozen {
    # One change to each frozen part: an SRAM moved 10 um, a clock buffer
    # moved a site, a flop taken onto the arbiter's leaf, a clock net's wire
    # removed, a supply strap added and two pins swapped
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { nudge $inst [expr {10 * $dbu}] 0; break }
    }
    set leaf [arbiter_leaf]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { nudge [$iterm getInst] $site 0 }
    }
    foreach inst [$block getInsts] {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [string match u_core.u_sgl_cache.u_arbiter.* [$inst getName]]} continue
      if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
      set old [$clock getNet]
      $clock disconnect
      $clock connect $leaf
      break
    }
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && $net ne $leaf && $net ne $old && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
    set supply [$block findNet VDD]
    set swire [lindex [$supply getSWires] 0]
    set box [lindex [$swire getWires] 0]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer Metal5] [$box xMin] [$box yMin] \
      [expr {[$box xMin] + 2 * $dbu}] [expr {[$box yMin] + 2 * $dbu}] STRIPE
    set first [$block findBTerm fc_rx_valid]
    set second [$block findBTerm pcie_wr_ready]
    $first rename check_fault_swap
    $second rename fc_rx_valid
    $first rename pcie_wr_ready
  }
  clock {
    # The first new flop taken onto another core_clk leaf, and the fourth left
    # out of its scan chain
    set leaf [arbiter_leaf]
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match {u_core.u_sgl_cache.u_arbiter.wait_count*} [$inst getName]]} { lappend flops $inst }
    }
    set flops [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $flops]
    if {[llength $flops] != 5} { error "[llength $flops] wait-counter flops, not five" }
    foreach inst [$block getInsts] {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || ![string match u_core.* [$inst getName]]} continue
      set net [$clock getNet]
      if {$net eq "NULL" || $net eq $leaf || ![string match clknet_* [$net getName]]} continue
      set other $net
      break
    }
    set clock [[lindex $flops 0] findITerm CLK]
    $clock disconnect
    $clock connect $other
    puts "Re-clocked [[lindex $flops 0] getName] onto [$other getName]"

    set skipped [lindex $flops 3]
    set before [[$skipped findITerm SCD] getNet]
    foreach iterm [[[$skipped findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] ne "SCD"} continue
      $iterm disconnect
      $iterm connect $before
      puts "Left [$skipped getName] out of its chain, [[$iterm getInst] getName] follows the flop before it"
    }
  }
  default { error "unknown fault $::env(FAULT_KIND)" }
}

write_db $::env(FAULT_OUT)
