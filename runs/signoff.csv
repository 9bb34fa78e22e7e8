name,figure,value
ester_dft,bench_cycles_3240,5923
ester_dft,bench_lanes,4
ester_dft,bench_load_end_ns,81158.9
ester_dft,bench_load_start_ns,54000
ester_dft,bench_read_latency,4
ester_dft,bench_read_latency_spread,0
ester_dft,bench_symbol_cycles,5852
ester_dft,bench_write_latency,3
ester_dft,bench_write_latency_spread,0
ester_dft,cell_area_um2,12361.6
ester_dft,core_area_um2,56421.4
ester_dft,die_area_um2,58531.4
ester_dft,excepted_endpoints,316
ester_dft,exceptions,8
ester_dft,hold_slack_ns,0.009697
ester_dft,max_delays_ns,0.9042
ester_dft,period_ns,0.9042
ester_dft,power_mw,171.69
ester_dft,setup_slack_ns,0.011192
ester_dft,synth_cells,74907
ester_dft,timed_endpoints,58330
ester_dft,transform_3240_cycles_at_4_lanes,5923
ester_dft,wire_length_um,791044
ester_dft_compact,bench_cycles_3240,5923
ester_dft_compact,bench_lanes,4
ester_dft_compact,bench_load_end_ns,81158.9
ester_dft_compact,bench_load_start_ns,54000
ester_dft_compact,bench_read_latency,4
ester_dft_compact,bench_read_latency_spread,0
ester_dft_compact,bench_symbol_cycles,5852
ester_dft_compact,bench_write_latency,3
ester_dft_compact,bench_write_latency_spread,0
ester_dft_compact,cell_area_um2,12374.8
ester_dft_compact,core_area_um2,43258
ester_dft_compact,die_area_um2,45106.7
ester_dft_compact,excepted_endpoints,316
ester_dft_compact,exceptions,8
ester_dft_compact,hold_slack_ns,0.006447
ester_dft_compact,max_delays_ns,0.9042
ester_dft_compact,period_ns,0.9042
ester_dft_compact,power_mw,170.932
ester_dft_compact,setup_slack_ns,0.009943
ester_dft_compact,synth_cells,74882
ester_dft_compact,timed_endpoints,58330
ester_dft_compact,transform_3240_cycles_at_4_lanes,5923
ester_dft_compact,wire_length_um,720028
ester_dft_compact_2_2,bench_cycles_3240,5923
ester_dft_compact_2_2,bench_lanes,4
ester_dft_compact_2_2,bench_load_end_ns,81158.9
ester_dft_compact_2_2,bench_load_start_ns,54000
ester_dft_compact_2_2,bench_read_latency,4
ester_dft_compact_2_2,bench_read_latency_spread,0
ester_dft_compact_2_2,bench_symbol_cycles,5852
ester_dft_compact_2_2,bench_write_latency,3
ester_dft_compact_2_2,bench_write_latency_spread,0
ester_dft_compact_2_2,cell_area_um2,12376.2
ester_dft_compact_2_2,core_area_um2,43258
ester_dft_compact_2_2,die_area_um2,45106.7
ester_dft_compact_2_2,excepted_endpoints,316
ester_dft_compact_2_2,exceptions,8
ester_dft_compact_2_2,hold_slack_ns,0.006444
ester_dft_compact_2_2,max_delays_ns,0.9042
ester_dft_compact_2_2,period_ns,0.9042
ester_dft_compact_2_2,power_mw,170.937
ester_dft_compact_2_2,setup_slack_ns,0.009943
ester_dft_compact_2_2,synth_cells,74320
ester_dft_compact_2_2,timed_endpoints,58330
ester_dft_compact_2_2,transform_3240_cycles_at_4_lanes,5923
ester_dft_compact_2_2,wire_length_um,720442
ester_dft_compact_eco,bench_cycles_3240,5923
ester_dft_compact_eco,bench_lanes,4
ester_dft_compact_eco,bench_load_end_ns,81158.9
ester_dft_compact_eco,bench_load_start_ns,54000
ester_dft_compact_eco,bench_read_latency,4
ester_dft_compact_eco,bench_read_latency_spread,0
ester_dft_compact_eco,bench_symbol_cycles,5852
ester_dft_compact_eco,bench_write_latency,3
ester_dft_compact_eco,bench_write_latency_spread,0
ester_dft_compact_eco,cell_area_um2,12374.8
ester_dft_compact_eco,core_area_um2,43258
ester_dft_compact_eco,die_area_um2,45106.7
ester_dft_compact_eco,excepted_endpoints,316
ester_dft_compact_eco,exceptions,8
ester_dft_compact_eco,hold_slack_ns,0.006447
ester_dft_compact_eco,max_delays_ns,0.9042
ester_dft_compact_eco,period_ns,0.9042
ester_dft_compact_eco,power_mw,170.933
ester_dft_compact_eco,setup_slack_ns,0.009943
ester_dft_compact_eco,synth_cells,74880
ester_dft_compact_eco,timed_endpoints,58330
ester_dft_compact_eco,transform_3240_cycles_at_4_lanes,5923
ester_dft_compact_eco,wire_length_um,720154
ester_dft_eco,bench_cycles_3240,5923
ester_dft_eco,bench_lanes,4
ester_dft_eco,bench_load_end_ns,81158.9
ester_dft_eco,bench_load_start_ns,54000
ester_dft_eco,bench_read_latency,4
ester_dft_eco,bench_read_latency_spread,0
ester_dft_eco,bench_symbol_cycles,5852
ester_dft_eco,bench_write_latency,3
ester_dft_eco,bench_write_latency_spread,0
ester_dft_eco,cell_area_um2,12365.3
ester_dft_eco,core_area_um2,56421.4
ester_dft_eco,die_area_um2,58531.4
ester_dft_eco,excepted_endpoints,316
ester_dft_eco,exceptions,8
ester_dft_eco,hold_slack_ns,0.009419
ester_dft_eco,max_delays_ns,0.9042
ester_dft_eco,period_ns,0.9042
ester_dft_eco,power_mw,171.705
ester_dft_eco,setup_slack_ns,0.012155
ester_dft_eco,synth_cells,74882
ester_dft_eco,timed_endpoints,58330
ester_dft_eco,transform_3240_cycles_at_4_lanes,5923
ester_dft_eco,wire_length_um,800102
