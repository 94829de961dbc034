# Receive DMA block, revision A0
include = ["signoff/rxdma.limits.toml", "signoff/rxdma.sources.toml"]
design = "design.json"

[files]
synth = "build/rxdma/results/ihp-sg13g2/rxdma/base/1_2_yosys.v"
odb = "build/rxdma/results/ihp-sg13g2/rxdma/base/6_final.odb"
gds = "build/rxdma/results/ihp-sg13g2/rxdma/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdma_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Reset release with scan_mode set; the main bench holds scan_mode low
[[extra_bench]]
top = "rxdma_scan_reset_tb"
files = ["tb/rxdma_scan_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# PCIe resets alone at random points of interleaved traffic, each followed by a
# beat in the first cycle that fc_rx_ready is high again, and line fills
# during long bursts of hits on one bank pair
[[extra_bench]]
top = "rxdma_tb"
files = ["model/rxdma_model.sv", "tb/rxdma_handshake_check.sv", "tb/rxdma_tb.sv"]
plusargs = ["+test=pcie_stress +seed=1", "+test=pcie_stress +seed=2", "+test=pcie_stress +seed=3",
            "+test=pcie_stress +seed=4", "+test=pcie_stress +seed=7", "+test=pcie_stress +seed=15",
            "+test=fill_starve +seed=1", "+test=fill_starve +seed=2", "+test=fill_starve +seed=3"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Ports that the specification gives no budget: the scan ports sit on the west
# edge beside the frame stream and take its budget in both modes.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 10

# Clock and reset pins are driven like the other inputs.
[[timing.port]]
name = "core_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pcie_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pcie_rst_n"
driver = "sg13g2_buf_2"

# In scan shift the functional ports carry no traffic; their budgets are held
# to the tightest functional one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10
