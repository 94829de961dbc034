# Netlist changes ahead of sizing the core

# The ABC buffers go first, so that the core is sized from the cells that stay.
remove_buffers

# Scan flops replace the plain ones before the power grid exists, because
# scan_replace fails on a database that has one.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Tie cells
# Synthesis leaves one tie cell of each kind driving every tied pin (the
# reset pins of flops without a reset and the SRAM test ports, more than ten
# thousand). Each run of eight pins in name order, so that the bits of one
# register stay together, gets a tie cell of its own, which keeps every tie
# net within the kit's fanout limit of 8 without a cell for every pin. A
# port gets a tie cell alone, because the placement step buffers it.
set tie_fanout 8
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

set tie_count 0
foreach tie $ties {
  set master [$tie getMaster]
  set kind [expr {[string match "*tiehi*" [$master getName]] ? "hi" : "lo"}]
  set net ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "" || $net eq "NULL"} {
    odb::dbInst_destroy $tie
    continue
  }

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $tie} {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  set loads [lsort -dictionary -index 0 $loads]
  set groups {}
  for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
    lappend groups [lmap load [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {lindex $load 1}]
  }
  foreach bterm [$net getBTerms] {
    lappend groups [list $bterm]
  }

  foreach group $groups {
    set name "tie_${kind}_$tie_count"
    set cell [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $group_net }
    }
    foreach load $group {
      $load disconnect
      $load connect $group_net
    }
    incr tie_count
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "Tie cells: $tie_count for [llength $ties] synthesized, at most $tie_fanout pins each"
