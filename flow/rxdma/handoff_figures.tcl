# Timing figures that the hand-off checks compare between two sessions

proc worst_slack {delay scene args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.4f [get_property [lindex $ends 0] slack]]
}

# Worst setup and hold slack of every path group, and of the paths from the
# inputs and to the outputs of each clock, at every corner
proc slack_figures {file_name} {
  set file [open $file_name w]
  foreach scene [sta::scenes] {
    foreach {check delay} {setup max hold min} {
      foreach group [lsort [sta::path_group_names]] {
        puts $file [list $scene $check group $group [worst_slack $delay $scene -path_group [list $group]]]
      }
      foreach clock [lsort [lmap object [all_clocks] {get_full_name $object}]] {
        puts $file [list $scene $check inputs $clock \
          [worst_slack $delay $scene -from [all_inputs -no_clocks] -to [get_clocks $clock]]]
        puts $file [list $scene $check outputs $clock \
          [worst_slack $delay $scene -from [get_clocks $clock] -to [all_outputs]]]
      }
    }
  }
  close $file
}

# Setup and hold requirement of each input and the longest and shortest clock
# to output, all against the edge at the block's clock pin. Uncertainty is
# taken out, since a timing model carries none of it. Outputs are measured
# before any input has a delay, so that a path from an input straight to an
# output (fc_rx_keep to fc_rx_ready) is not taken for a clock-to-output path.
proc port_figures {ports file_name} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set figures {}

  foreach {port clock} $ports {
    if {[get_property [get_ports $port] direction] ne "input"} {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
  foreach {port clock} $ports {
    if {[get_property [get_ports $port] direction] eq "input"} continue
    set period [get_property [get_clocks $clock] period]
    set latest [worst_slack max [sta::scenes] -from [get_clocks $clock] -to [get_ports $port]]
    set earliest [worst_slack min [sta::scenes] -from [get_clocks $clock] -to [get_ports $port]]
    if {$latest eq "none" || $earliest eq "none"} {
      error "no path from a $clock register to $port"
    }
    dict set figures $port [list clock_to_output_max [format %.4f [expr {$period - $latest}]] \
      clock_to_output_min $earliest]
    unset_output_delay -clock $clock [get_ports $port]
  }

  foreach {port clock} $ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    }
  }
  foreach {port clock} $ports {
    if {[get_property [get_ports $port] direction] ne "input"} continue
    set period [get_property [get_clocks $clock] period]
    set setup [worst_slack max [sta::scenes] -from [get_ports $port] -to [get_clocks $clock]]
    set hold [worst_slack min [sta::scenes] -from [get_ports $port] -to [get_clocks $clock]]
    if {$setup eq "none" || $hold eq "none"} {
      error "no path from $port to a $clock register"
    }
    dict set figures $port [list setup [format %.4f [expr {$period - $setup}]] \
      hold [format %.4f [expr {-$hold}]]]
  }

  set file [open $file_name w]
  foreach {port clock} $ports {
    foreach {name value} [dict get $figures $port] {
      puts $file [list $port $clock $name $value]
    }
  }
  close $file
}

# Ports compared between each timing model and the block, a few per interface
set ::handoff_ports {
  fc_rx_valid core_clk
  fc_rx_sof core_clk
  {fc_rx_data[0]} core_clk
  {fc_rx_data[63]} core_clk
  {fc_rx_keep[7]} core_clk
  fc_rx_ready core_clk
  cfg_rsp_ready core_clk
  cfg_rsp_valid core_clk
  {cfg_rsp_data[31]} core_clk
  {txbus_in[0]} core_clk
  {txbus_in[143]} core_clk
  {txbus_out[0]} core_clk
  {txbus_out[143]} core_clk
  pcie_wr_ready pcie_clk
  pcie_wr_valid pcie_clk
  {pcie_wr_data[63]} pcie_clk
  pcie_rd_ready pcie_clk
  pcie_rd_valid pcie_clk
  {pcie_rd_addr[63]} pcie_clk
  pcie_cpl_valid pcie_clk
  {pcie_cpl_data[0]} pcie_clk
  {pcie_cpl_tag[2]} pcie_clk
  pcie_cpl_ready pcie_clk
}
