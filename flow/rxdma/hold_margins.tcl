# Hold margins by endpoint class

# The hold repair works to HOLD_SLACK_MARGIN on data and SRAM pins, and the
# scan input pins take a margin of their own, RXDMA_SCAN_HOLD_MARGIN. Each
# scan path is one wire from the previous flop of the chain. At the full
# margin they took 1,500 of the 2,049 hold buffers of run 48's tree, 449 of
# them in macro channels, although without any hold buffer only 334 scan
# pins failed hold at all. With the buffers removed and the repair made again
# with these margins (trial 49), the tree took 1,456 hold buffers. The
# routed block's repair checks hold again on extracted parasitics.
if {[info commands orfs_repair_timing_helper] eq ""} {
  rename repair_timing_helper orfs_repair_timing_helper
}

proc repair_timing_helper {args} {
  if {"-setup" in $args} {
    orfs_repair_timing_helper {*}$args
    return
  }
  if {"-hold" ni $args} {
    orfs_repair_timing_helper -setup {*}$args
  }
  set others [lsearch -all -inline -not -exact $args -hold]
  set scan_pins [get_pins -hierarchical */SCD]
  set_false_path -hold -to $scan_pins
  orfs_repair_timing_helper -hold {*}$others
  unset_path_exceptions -hold -to $scan_pins
  set margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(RXDMA_SCAN_HOLD_MARGIN)
  orfs_repair_timing_helper -hold {*}$others
  set ::env(HOLD_SLACK_MARGIN) $margin
}
