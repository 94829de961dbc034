name,figure,value
rxdma,bench_burst_gbps,1.064
rxdma,bench_frame_cycles,4
rxdma,bench_sustained_gbps,0.944
rxdma,cell_area_um2,1.69079e+06
rxdma,core_area_um2,4.77688e+06
rxdma,die_area_um2,4.87829e+06
rxdma,excepted_endpoints,11164
rxdma,exceptions,16
rxdma,hold_slack_ns,-0.081822
rxdma,max_delays_ns,7.5
rxdma,period_ns,7.518
rxdma,power_mw,130.925
rxdma,setup_slack_ns,-1.64501
rxdma,synth_cells,124641
rxdma,timed_endpoints,62255
rxdma,wire_length_um,7.04105e+06
rxdma_b0,bench_burst_gbps,1.064
rxdma_b0,bench_frame_cycles,4
rxdma_b0,bench_sustained_gbps,0.944
rxdma_b0,cell_area_um2,1.69129e+06
rxdma_b0,core_area_um2,4.77688e+06
rxdma_b0,die_area_um2,4.87829e+06
rxdma_b0,eco_cells,27
rxdma_b0,excepted_endpoints,11174
rxdma_b0,exceptions,16
rxdma_b0,hold_slack_ns,-0.081822
rxdma_b0,max_delays_ns,7.5
rxdma_b0,period_ns,7.518
rxdma_b0,power_mw,130.968
rxdma_b0,setup_slack_ns,-1.64515
rxdma_b0,synth_cells,123789
rxdma_b0,timed_endpoints,62285
rxdma_b0,wire_length_um,7.04554e+06
