name,figure,value
dma_engine,bench_copy_bytes_per_cycle,61.42
dma_engine,bench_cpl_to_wr_cycles,14
dma_engine,bench_crc_cpl_to_wr_cycles,14
dma_engine,bench_engine_crc_bytes_per_cycle,62.59
dma_engine,bench_engine_move_bytes_per_cycle,62.59
dma_engine,bench_engine_pattern_bytes_per_cycle,62.59
dma_engine,cell_area_um2,6958.71
dma_engine,core_area_um2,11231.5
dma_engine,die_area_um2,19692.7
dma_engine,excepted_endpoints,0
dma_engine,exceptions,2
dma_engine,hold_slack_ns,0.017608
dma_engine,period_ns,0.833
dma_engine,power_mw,36.8076
dma_engine,setup_slack_ns,0.005427
dma_engine,synth_cells,35147
dma_engine,timed_endpoints,35390
dma_engine,wire_length_um,504861
dma_frontend,bench_copy_bytes_per_cycle,61.42
dma_frontend,bench_cpl_to_wr_cycles,14
dma_frontend,bench_crc_cpl_to_wr_cycles,14
dma_frontend,bench_engine_crc_bytes_per_cycle,62.59
dma_frontend,bench_engine_move_bytes_per_cycle,62.59
dma_frontend,bench_engine_pattern_bytes_per_cycle,62.59
dma_frontend,cell_area_um2,3424.67
dma_frontend,core_area_um2,6259.25
dma_frontend,die_area_um2,16459.2
dma_frontend,excepted_endpoints,0
dma_frontend,exceptions,2
dma_frontend,hold_slack_ns,0.016091
dma_frontend,period_ns,0.833
dma_frontend,power_mw,27.2471
dma_frontend,setup_slack_ns,0.016271
dma_frontend,synth_cells,17063
dma_frontend,timed_endpoints,21456
dma_frontend,wire_length_um,330341
dma_top,bench_copy_bytes_per_cycle,61.42
dma_top,bench_cpl_to_wr_cycles,14
dma_top,bench_crc_cpl_to_wr_cycles,14
dma_top,bench_engine_crc_bytes_per_cycle,62.59
dma_top,bench_engine_move_bytes_per_cycle,62.59
dma_top,bench_engine_pattern_bytes_per_cycle,62.59
dma_top,cell_area_um2,4615.4
dma_top,core_area_um2,171812
dma_top,die_area_um2,173759
dma_top,excepted_endpoints,264
dma_top,exceptions,14
dma_top,hold_slack_ns,0.016081
dma_top,max_delays_ns,0.833
dma_top,period_ns,0.833
dma_top,power_mw,202.17
dma_top,setup_slack_ns,0.016024
dma_top,synth_cells,15318
dma_top,timed_endpoints,25434
dma_top,wire_length_um,1.59275e+06
dma_top_b0,bench_copy_bytes_per_cycle,61.42
dma_top_b0,bench_cpl_to_wr_cycles,14
dma_top_b0,bench_crc_cpl_to_wr_cycles,14
dma_top_b0,bench_engine_crc_bytes_per_cycle,62.59
dma_top_b0,bench_engine_move_bytes_per_cycle,62.59
dma_top_b0,bench_engine_pattern_bytes_per_cycle,62.59
dma_top_b0,cell_area_um2,4615.4
dma_top_b0,core_area_um2,171812
dma_top_b0,die_area_um2,173759
dma_top_b0,excepted_endpoints,268
dma_top_b0,exceptions,14
dma_top_b0,hold_slack_ns,0.016093
dma_top_b0,max_delays_ns,0.833
dma_top_b0,period_ns,0.833
dma_top_b0,power_mw,202.185
dma_top_b0,setup_slack_ns,0.012974
dma_top_b0,synth_cells,15219
dma_top_b0,timed_endpoints,25438
dma_top_b0,wire_length_um,1.59417e+06
