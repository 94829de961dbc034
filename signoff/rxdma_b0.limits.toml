# Receive DMA block, revision B0 (functional ECO on the A0 layout): the specification's limits.
# Slow corner 1.08 V 125 C for setup, hold at slow and fast; the kit's default corners.

kind = "block"
kit = "ihp-sg13g2"

# About 32,000 cells planned; this is a ceiling at twice that figure.
cells = 64000

[limits]
# 3% per rail from the chip's supply to the cells, shared between the levels:
# half for this block from its TopMetal1 feed points, half for the chip's grid above
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Crossings between core_clk and pcie_clk
max_delay_ns = 7.5

# Scan shift, 50 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pcie_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.2]

# West edge, abutting neighbour
[[timing.port]]
name = "fc_rx_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "cfg_rsp_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 10

# East edge, PCIe core about 1 mm away (1 mm of routing is about 175 fF)
[[timing.port]]
name = "pcie_wr_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 175

[[timing.port]]
name = "pcie_rd_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 175

[[timing.port]]
name = "pcie_cpl_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 175

# Transmit through-bus, north in and south out
[[timing.port]]
name = "txbus_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput from the bench's workload run
[[goal]]
figure = "bench_burst_gbps"
min = 1.06

[[goal]]
figure = "bench_sustained_gbps"
min = 0.85

[[goal]]
figure = "bench_frame_cycles"
max = 4.0

# Outline frozen at RTL freeze: the frozen netlist at 52% starting utilization,
# 1.4:1, gives a die of 2,609.87 x 1,869.17 um
[[goal]]
figure = "die_area_um2"
max = 4878300
