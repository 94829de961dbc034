# rxdma functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 7.518 [get_ports core_clk]
create_clock -name pcie_clk -period 8.0 [get_ports pcie_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_en is low in functional operation: flops take D and clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low in functional operation: resets come through synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {fc_rx_* cfg_rsp_* scan_out*} -filter "direction == output"]
set_load 0.175 [get_ports {pcie_wr_* pcie_rd_* pcie_cpl_*} -filter "direction == output"]
set_load 0.020 [get_ports txbus_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Frame stream and configuration responses (west neighbour)
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports {fc_rx_* cfg_rsp_*} -filter "direction == input"]
set west_outputs [get_ports {fc_rx_* cfg_rsp_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 2.6 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 2.6 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# Transmit through-bus
set_input_delay {*}$core_outside -max 4.1 [get_ports txbus_in*]
set_input_delay {*}$core_outside -min 0 [get_ports txbus_in*]
set_output_delay {*}$core_outside -max 4.1 [get_ports txbus_out*]
set_output_delay {*}$core_outside -min 0 [get_ports txbus_out*]

# PCIe links
set pcie_outside [at_mean_arrival pcie_clk]
set pcie_inputs [get_ports {pcie_wr_* pcie_rd_* pcie_cpl_*} -filter "direction == input"]
set pcie_outputs [get_ports {pcie_wr_* pcie_rd_* pcie_cpl_*} -filter "direction == output"]
set_input_delay {*}$pcie_outside -max 3.6 $pcie_inputs
set_input_delay {*}$pcie_outside -min 0 $pcie_inputs
set_output_delay {*}$pcie_outside -max 3.6 $pcie_outputs
set_output_delay {*}$pcie_outside -min 0 $pcie_outputs

# Scan ports
# Each chain stays within one clock, so a scan port is timed against the clock
# of the register that it reaches. Before stitching a port reaches no register.
proc scan_port_clock {port} {
  set direction [get_property $port direction]
  # The net on a port need not have the port's name once a buffer is added.
  # The search passes up to 16 buffers. Run 61 put more than four on the wires
  # of scan_out[0], [5], [6] and [7], and a limit of four left them untimed.
  set net [[[sta::find_pin [get_full_name $port]] term] net]
  if {$net eq "NULL"} { return "" }
  for {set depth 0} {$depth < 16 && [llength $net]} {incr depth} {
    set side [expr {$direction eq "input" ? "input" : "output"}]
    set cells [get_cells -of_objects [get_pins -of_objects $net -filter "direction == $side"]]
    set net {}
    foreach cell $cells {
      foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks]} { return [get_property [lindex $clocks 0] full_name] }
      }
      # The hold repair can put a delay cell between a port and its buffer
      # (scan_in[3] in run 41), so the search passes through those as well.
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[string match "sg13g2_buf*" $master] || [string match "sg13g2_dlygate*" $master]} {
        set through [expr {$direction eq "input" ? "X" : "A"}]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == $through"]]
      }
    }
  }
  return ""
}
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [scan_port_clock $port]
  if {$clock eq ""} continue
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}[at_mean_arrival $clock] -max 2.6 $port
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
  } else {
    set_output_delay {*}[at_mean_arrival $clock] -max 2.6 $port
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $port
  }
}

# Clock-domain crossings
# Every crossing is a Gray-coded pointer or a level through a two-stage
# synchronizer, so core to PCIe is bounded to one period of the faster clock.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcie_clk]
# PCIe to core is bounded alike, for the same synchronizers.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pcie_clk] -to [get_clocks core_clk]
# A synchronizer samples core data in its own time, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcie_clk]
# Nor from PCIe data into core synchronizers.
set_false_path -hold -from [get_clocks pcie_clk] -to [get_clocks core_clk]

# Asynchronous resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$pcie_outside 0 [get_ports pcie_rst_n]
# Both resets assert asynchronously and are released through synchronizers in
# each domain, so the path from the pin is bounded like a crossing.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n pcie_rst_n}]
# The reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n pcie_rst_n}]
