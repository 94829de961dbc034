name,figure,value
rxdma,bench_burst_gbps,1.064
rxdma,bench_frame_cycles,4
rxdma,bench_sustained_gbps,0.945
rxdma,cell_area_um2,1.74582e+06
rxdma,core_area_um2,4.77688e+06
rxdma,die_area_um2,4.87829e+06
rxdma,excepted_endpoints,10132
rxdma,exceptions,16
rxdma,hold_slack_ns,0.020148
rxdma,max_delays_ns,7.5
rxdma,period_ns,7.518
rxdma,power_mw,137.722
rxdma,setup_slack_ns,-0.706868
rxdma,synth_cells,114239
rxdma,timed_endpoints,64046
rxdma,wire_length_um,6.83679e+06
rxdma_b0,bench_burst_gbps,1.064
rxdma_b0,bench_frame_cycles,4
rxdma_b0,bench_sustained_gbps,0.945
rxdma_b0,cell_area_um2,1.74638e+06
rxdma_b0,core_area_um2,4.77688e+06
rxdma_b0,die_area_um2,4.87829e+06
rxdma_b0,eco_cells,31
rxdma_b0,excepted_endpoints,10142
rxdma_b0,exceptions,16
rxdma_b0,hold_slack_ns,0.020182
rxdma_b0,max_delays_ns,7.5
rxdma_b0,period_ns,7.518
rxdma_b0,power_mw,137.764
rxdma_b0,setup_slack_ns,-0.706337
rxdma_b0,synth_cells,113414
rxdma_b0,timed_endpoints,64076
rxdma_b0,wire_length_um,6.84026e+06
