name,figure,value
rxdma,bench_burst_gbps,1.064
rxdma,bench_frame_cycles,4
rxdma,bench_sustained_gbps,0.944
rxdma,synth_cells,124641
