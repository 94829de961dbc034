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
# main trunks keep it.
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[string match *gated_clk* $name] || [string match *entry_clk* $name]} {
    $net setNonDefaultRule NULL
  }
}
