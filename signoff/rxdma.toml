# Receive DMA block, revision A0
include = "signoff/rxdma.limits.toml"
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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
