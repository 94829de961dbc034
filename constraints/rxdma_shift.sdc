# rxdma scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester shifts every chain at 50 MHz through both clock ports.
create_clock -name core_clk -period 20.0 [get_ports core_clk]
create_clock -name pcie_clk -period 20.0 [get_ports pcie_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift holds scan_en high: every flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift holds scan_mode high: the resets come straight from their pins.
set_case_analysis 1 [get_ports scan_mode]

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

# Functional ports
# The tester holds them steady while it shifts. They keep the functional
# budgets so that no path out of a register is left unconstrained.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {fc_rx_* cfg_rsp_* txbus_in*} -filter "direction == input"]
set core_outputs [get_ports {fc_rx_* cfg_rsp_* txbus_out*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 4.1 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4.1 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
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
    set_input_delay {*}[at_mean_arrival $clock] -max 8.0 $port
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
  } else {
    set_output_delay {*}[at_mean_arrival $clock] -max 8.0 $port
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $port
  }
}

# Clock-domain crossings
# The two clock ports are driven separately in shift too, and no chain crosses
# between them, so the functional bound stays on core to PCIe paths.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcie_clk]
# PCIe to core is bounded alike.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pcie_clk] -to [get_clocks core_clk]
# A synchronizer samples core data in its own time, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcie_clk]
# Nor from PCIe data into core synchronizers.
set_false_path -hold -from [get_clocks pcie_clk] -to [get_clocks core_clk]

# Asynchronous resets
# The bound below counts from the pin, so the resets arrive at the clock's
# edge and not at the registers' mean arrival. Taken at the mean arrival, the
# 2.7 ns of tree latency was added to every pin-to-register path of run 35,
# which then read -1.158 ns against 7.5 ns.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock pcie_clk 0 [get_ports pcie_rst_n]
# Scan mode takes the resets straight to every register, and the tester holds
# them released while it shifts, so the path from the pin is bounded.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n pcie_rst_n}]
# The reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n pcie_rst_n}]
