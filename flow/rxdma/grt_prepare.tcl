# Before the global route

source $::env(BLOCK_DIR)/antennas.tcl

# Every call of the router takes -allow_congestion. The flow passes
# GLOBAL_ROUTE_ARGS to its first route only, and the router clears the flag
# at each call, so the incremental routes after it stopped with GRT-0116 on
# the two tiles that the first route left over (run 39). What is left over
# stays a listed miss, measured by make check-channels.
rename global_route rxdma_global_route
proc global_route {args} {
  rxdma_global_route -allow_congestion {*}$args
}
