# Before the global route

source $::env(BLOCK_DIR)/antennas.tcl
source $::env(BLOCK_DIR)/hold_margins.tcl

# Every call of the router takes -allow_congestion. The flow passes
# GLOBAL_ROUTE_ARGS to its first route only, and the router clears the flag
# at each call, so the incremental routes after it stopped with GRT-0116 on
# the two tiles that the first route left over (run 39). What is left over
# stays a listed miss, measured by make check-channels.
rename global_route rxdma_global_route
proc global_route {args} {
  rxdma_global_route -allow_congestion {*}$args
}

# Clock nets below the clock gates route at normal spacing
# The tree gives the upper levels of every gated sub-tree a double-spacing
# rule. Two tiles at the east end of the tag channel, where the SGL cache's
# gated line-buffer clocks cross, stayed one track over with 6 and 9 of
# their 22 to 27 nets such clock nets, and the router dropped the rule from
# one net per round without converging (run 39). Without the rule on the 176
# gated sub-tree nets, the same tree routed with no overflow (run 41). The
# main trunks keep it. A net is below a gate when the chain of tree buffers
# that drives it starts at a gate's output.
proc rxdma_driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc rxdma_below_gate {net} {
  for {set level 0} {$level < 64} {incr level} {
    set cell [rxdma_driver_cell $net]
    if {$cell eq ""} {
      return 0
    }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return 1
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
      return 0
    }
    set net ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set gated_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[rxdma_below_gate $net]} {
    $net setNonDefaultRule NULL
    incr gated_nets
  }
}
puts "grt_prepare: normal spacing on $gated_nets clock nets below the clock gates"
