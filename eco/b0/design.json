{
  "top": "rxdma",
  "files": [
    "build/b0/rtl/rxdma_core_pkg.sv",
    "build/b0/rtl/rxdma.sv",
    "build/b0/rtl/rxdma_cdc_fifo.sv",
    "build/b0/rtl/rxdma_clock_gate.sv",
    "build/b0/rtl/rxdma_coalescer.sv",
    "build/b0/rtl/rxdma_context.sv",
    "build/b0/rtl/rxdma_core.sv",
    "build/b0/rtl/rxdma_crossing_control.sv",
    "build/b0/rtl/rxdma_crossings.sv",
    "build/b0/rtl/rxdma_intake.sv",
    "build/b0/rtl/rxdma_parking.sv",
    "build/b0/rtl/rxdma_pcie_reader.sv",
    "build/b0/rtl/rxdma_pcie_side.sv",
    "build/b0/rtl/rxdma_pcie_writer.sv",
    "build/b0/rtl/rxdma_registers.sv",
    "build/b0/rtl/rxdma_reset_sync.sv",
    "build/b0/rtl/rxdma_resets.sv",
    "build/b0/rtl/rxdma_sgl_arbiter.sv",
    "build/b0/rtl/rxdma_sgl_cache.sv",
    "build/b0/rtl/rxdma_sram_256x64.sv",
    "build/b0/rtl/rxdma_sram_2p_256x32.sv",
    "build/b0/rtl/rxdma_sram_64x64.sv",
    "build/b0/rtl/rxdma_sync.sv",
    "build/b0/rtl/rxdma_throughbus.sv",
    "build/b0/rtl/rxdma_translator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "pcie_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pcie_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdma_tb",
    "files": [
      "model/rxdma_model.sv",
      "tb/rxdma_handshake_check.sv",
      "tb/rxdma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=b2b +seed=2",
      "+test=park +seed=3",
      "+test=interleave +seed=4",
      "+test=config +seed=5",
      "+test=core_reset +seed=6",
      "+test=pcie_reset +seed=7",
      "+test=errors +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=109",
      "+test=races +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxdma_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rxdma/config.mk",
    "sdc": [
      "constraints/rxdma_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
