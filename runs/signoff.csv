name,figure,value
dma_engine,bench_copy_bytes_per_cycle,61.39
dma_engine,bench_cpl_to_wr_cycles,14
dma_engine,cell_area_um2,6812.32
dma_engine,core_area_um2,11231.5
dma_engine,die_area_um2,19692.7
dma_engine,excepted_endpoints,0
dma_engine,exceptions,2
dma_engine,hold_slack_ns,0.017876
dma_engine,period_ns,0.833
dma_engine,power_mw,36.7709
dma_engine,setup_slack_ns,0.002199
dma_engine,synth_cells,34491
dma_engine,timed_endpoints,35354
dma_engine,wire_length_um,494897
dma_frontend,bench_copy_bytes_per_cycle,61.39
dma_frontend,bench_cpl_to_wr_cycles,14
dma_frontend,cell_area_um2,3438.98
dma_frontend,core_area_um2,6259.25
dma_frontend,die_area_um2,16459.2
dma_frontend,excepted_endpoints,0
dma_frontend,exceptions,2
dma_frontend,hold_slack_ns,0.017182
dma_frontend,period_ns,0.833
dma_frontend,power_mw,27.2228
dma_frontend,setup_slack_ns,0.007858
dma_frontend,synth_cells,16980
dma_frontend,timed_endpoints,21452
dma_frontend,wire_length_um,339842
dma_top,bench_copy_bytes_per_cycle,61.39
dma_top,bench_cpl_to_wr_cycles,14
dma_top,cell_area_um2,4725.16
dma_top,core_area_um2,171812
dma_top,die_area_um2,173759
dma_top,excepted_endpoints,264
dma_top,exceptions,14
dma_top,hold_slack_ns,0.017174
dma_top,max_delays_ns,0.833
dma_top,period_ns,0.833
dma_top,power_mw,201.303
dma_top,setup_slack_ns,0.038213
dma_top,synth_cells,14985
dma_top,timed_endpoints,25308
dma_top,wire_length_um,1.56141e+06
dma_top_b0,bench_copy_bytes_per_cycle,61.39
dma_top_b0,bench_cpl_to_wr_cycles,14
dma_top_b0,cell_area_um2,4725.16
dma_top_b0,core_area_um2,171812
dma_top_b0,die_area_um2,173759
dma_top_b0,excepted_endpoints,268
dma_top_b0,exceptions,14
dma_top_b0,hold_slack_ns,0.017174
dma_top_b0,max_delays_ns,0.833
dma_top_b0,period_ns,0.833
dma_top_b0,power_mw,201.31
dma_top_b0,setup_slack_ns,0.008114
dma_top_b0,synth_cells,15056
dma_top_b0,timed_endpoints,25312
dma_top_b0,wire_length_um,1.56236e+06
