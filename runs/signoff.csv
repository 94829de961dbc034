name,figure,value
rxdma,bench_burst_gbps,1.064
rxdma,bench_frame_cycles,4
rxdma,bench_sustained_gbps,0.946
rxdma,cell_area_um2,1.77229e+06
rxdma,core_area_um2,4.77688e+06
rxdma,die_area_um2,4.87829e+06
rxdma,excepted_endpoints,10312
rxdma,exceptions,16
rxdma,hold_slack_ns,-0.000983
rxdma,max_delays_ns,7.5
rxdma,period_ns,7.518
rxdma,power_mw,88.238
rxdma,setup_slack_ns,-0.75094
rxdma,synth_cells,97872
rxdma,timed_endpoints,68863
rxdma,wire_length_um,7.14499e+06
rxdma_b0,bench_burst_gbps,1.064
rxdma_b0,bench_frame_cycles,4
rxdma_b0,bench_sustained_gbps,0.946
rxdma_b0,cell_area_um2,1.77284e+06
rxdma_b0,core_area_um2,4.77688e+06
rxdma_b0,die_area_um2,4.87829e+06
rxdma_b0,eco_cells,31
rxdma_b0,excepted_endpoints,10322
rxdma_b0,exceptions,16
rxdma_b0,hold_slack_ns,-0.000973
rxdma_b0,max_delays_ns,7.5
rxdma_b0,period_ns,7.518
rxdma_b0,power_mw,88.282
rxdma_b0,setup_slack_ns,-0.746708
rxdma_b0,synth_cells,97801
rxdma_b0,timed_endpoints,68893
rxdma_b0,wire_length_um,7.14876e+06
