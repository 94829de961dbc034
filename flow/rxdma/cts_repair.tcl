# Timing repair on the built tree, at the slow and fast corners

source $::env(BLOCK_DIR)/cts_spread.tcl
source $::env(BLOCK_DIR)/cts_branches.tcl
source $::env(BLOCK_DIR)/hold_margins.tcl

# Timing with the tree built
# The SDC is read again so that the port budgets count from the tree's mean
# register arrival. The latency that modelled the SRAM branch at placement
# lives only in the placement session and is not read here.
set ::clock_tree_built 1
source $::env(RXDMA_SDC)
estimate_parasitics -placement

# Slew and capacitance
# Nets that the tree's legalization stretched broke the slew limit after the
# tree in run 10 (clock-gate enables at 2.87 ns, wr_ram0 B_REN at 0.84 ns),
# so repair_design runs again before the timing repair.
repair_design_helper
estimate_parasitics -placement

# Repair
# Series of rebuffer cells that the setup repair strings are taken out
# before hold repair, as at placement (about 40 in series on the worst path
# of the tree's first repair on run 07).
source $::env(BLOCK_DIR)/rebuffer_chains.tcl
foreach kind $::env(RXDMA_CTS_REPAIR) {
  repair_timing_helper -$kind
  if {$kind eq "setup"} {
    set names [rebuffer_chains]
    puts "Rebuffer cells in chains of four or more after the tree's setup repair: [llength $names]"
    if {[llength $names] && [llength [get_cells $names]] == [llength $names]} {
      remove_buffers {*}$names
      estimate_parasitics -placement
    }
  }
}

detailed_placement
check_placement -verbose
global_connect

# Summary and reports
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

proc corner_slack {corner kind} {
  return [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] $kind] 3]
}

set summary [open $reports/4_cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary "corner $corner setup_ws [corner_slack $corner max] hold_ws [corner_slack $corner min]\
    setup_tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] 3]"
}
puts $summary "design_area [rsz::design_area]"
close $summary

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/4_cts_setup_slow.rpt
report_checks -scenes slow -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/4_cts_hold_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/4_cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt
