# Timing repair after detailed placement, at the slow and fast corners

# SRAM clock pins take an early branch of the tree. Until the tree is built
# its offset is modelled as a negative latency on those pins, so that hold
# repair does not pad every SRAM data pin for a skew that the tree removes.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set early $::env(RXDMA_SRAM_EARLY)
  if {[string match $::env(RXDMA_TAG_RAMS) [$inst getName]]} { set early $::env(RXDMA_TAG_EARLY) }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^[AB]_CLK$} $pin]} {
      set_clock_latency -$early [get_pins [$inst getName]/$pin]
      lappend sram_clock_pins $pin
    }
  }
}
puts "SRAM clock pins on the early branch: [llength $sram_clock_pins]"

# Max-fanout buffers
# repair_design meets the kit's fanout limit of 8 with series of buf_1 cells,
# up to seven on one path at about 0.4 ns each, and setup repair reaches few
# of them. They are sized to buf_4 before repair. On run 11's placement this
# took the slow-corner TNS from -952 to -543 ns before any repair.
set fanout_sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fanout* [$inst getName]]} continue
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [get_cells [$inst getName]] sg13g2_buf_4
    incr fanout_sized
  }
}
puts "Max-fanout buffers sized to buf_4: $fanout_sized"

estimate_parasitics -placement

# SRAM inputs first
# The tag compare into the SGL bank address runs between two SRAMs on the
# early branch. Repair works from the worst register paths down and stopped
# before it reached this one (-1.83 ns in run 04), so it is repaired first,
# with every register and output endpoint masked for that pass.
set register_cells {}
foreach pattern {sg13g2_sdf* sg13g2_dfr* sg13g2_slgcp*} {
  lappend register_cells {*}[get_cells -hierarchical -filter "ref_name =~ $pattern"]
}
set_false_path -to $register_cells
set_false_path -to [all_outputs]
repair_timing_helper -setup
unset_path_exceptions -to $register_cells
unset_path_exceptions -to [all_outputs]

repair_timing_helper -setup

source $::env(BLOCK_DIR)/rebuffer_chains.tcl

set names [rebuffer_chains]
puts "Rebuffer cells in chains of four or more after repair: [llength $names]"
if {[llength $names] && [llength [get_cells $names]] == [llength $names]} {
  remove_buffers {*}$names
  estimate_parasitics -placement
  repair_timing_helper -setup
}

# The second repair strings new series of its own (195 cells in run 07, one
# of 40 buffers). Taking them out of run 07's legalized database gained
# 0.67 ns, so they are taken out again here and no repair follows. In run 08
# the legalized result was the same as run 07's all the same, because
# legalization itself undoes about 0.9 ns of what repair gains.
set names [rebuffer_chains]
puts "Rebuffer cells in chains of four or more after the second repair: [llength $names]"
if {[llength $names] && [llength [get_cells $names]] == [llength $names]} {
  remove_buffers {*}$names
  estimate_parasitics -placement
}

repair_timing_helper -hold

# Legalize what repair added or resized
detailed_placement
check_placement -verbose

# Buffers from resizing and repair join the supply nets.
global_connect

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

proc corner_slack {corner kind} {
  return [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] $kind] 3]
}

set summary [open $reports/3_5_place_summary.txt w]
foreach corner {slow fast} {
  puts $summary "corner $corner setup_ws [corner_slack $corner max] hold_ws [corner_slack $corner min]"
}
puts $summary "tns_slow [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] 3]"
puts $summary "design_area [rsz::design_area]"
close $summary

# Worst paths at the slow corner, and hold at both corners
report_checks -scenes slow -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/3_5_setup_slow.rpt
report_checks -scenes slow -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/3_5_hold_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/3_5_hold_fast.rpt

# Paths named in the floorplan plan: tag compare to the SGL bank address,
# SRAM reads into registers, and data-pin hold on the SRAMs at the slow corner
report_checks -scenes slow -path_delay max -through [get_pins -hierarchical *tag_ram*/A_DOUT*] \
  -to [get_pins -hierarchical *sgl_bank*/A_ADDR*] -fields {slew cap fanout} -digits 3 \
  > $reports/3_5_tag_to_bank.rpt
set sram_paths $reports/3_5_sram_paths.rpt
file delete $sram_paths
foreach group {ctx_ram sgl_bank tag_ram park_bank wr_ram} {
  report_checks -scenes slow -path_delay max -through [get_pins -hierarchical *${group}*/?_DOUT*] \
    -group_path_count 5 -endpoint_path_count 1 -format end >> $sram_paths
  report_checks -scenes slow -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end \
    -to [get_pins -hierarchical -regexp ".*${group}.*/\[AB\]_(DIN|BM|ADDR)\\\[.*"] >> $sram_paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_5_drv.rpt
