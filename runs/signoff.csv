name,figure,value
band_compressor,bench_bist_ready_low_cycles,10767
band_compressor,bench_cycles,10264
band_compressor,bench_idle_end_ns,30400.3
band_compressor,bench_idle_start_ns,5410.3
band_compressor,bench_input_words_per_cycle,1
band_compressor,bench_literal_words_per_cycle,0.973
band_compressor,bench_white_end_ns,73949.6
band_compressor,bench_white_start_ns,5701.9
band_compressor,bench_white_words_per_cycle,1
band_compressor,bench_workload_end_ns,91009.4
band_compressor,bench_workload_start_ns,5701.9
band_compressor,cell_area_um2,800863
band_compressor,core_area_um2,4.55524e+06
band_compressor,die_area_um2,4.62615e+06
band_compressor,die_aspect,1.5
band_compressor,excepted_endpoints,5709
band_compressor,exceptions,22
band_compressor,hold_slack_ns,0.116462
band_compressor,max_delays_ns,48.33
band_compressor,period_ns,8.33
band_compressor,power_mw,42.4455
band_compressor,setup_slack_ns,0.962635
band_compressor,synth_cells,32522
band_compressor,timed_endpoints,53872
band_compressor,wire_length_um,4.12973e+06
band_compressor_130,bench_bist_ready_low_cycles,10767
band_compressor_130,bench_cycles,10264
band_compressor_130,bench_idle_end_ns,28095.4
band_compressor_130,bench_idle_start_ns,5025.4
band_compressor_130,bench_input_words_per_cycle,1
band_compressor_130,bench_literal_words_per_cycle,0.973
band_compressor_130,bench_white_end_ns,68298.7
band_compressor_130,bench_white_start_ns,5294.6
band_compressor_130,bench_white_words_per_cycle,1
band_compressor_130,bench_workload_end_ns,84047.9
band_compressor_130,bench_workload_start_ns,5294.6
band_compressor_130,cell_area_um2,800863
band_compressor_130,core_area_um2,4.55524e+06
band_compressor_130,die_area_um2,4.62615e+06
band_compressor_130,die_aspect,1.5
band_compressor_130,excepted_endpoints,5709
band_compressor_130,exceptions,22
band_compressor_130,hold_slack_ns,0.116462
band_compressor_130,max_delays_ns,47.69
band_compressor_130,period_ns,7.69
band_compressor_130,power_mw,45.7594
band_compressor_130,setup_slack_ns,0.322635
band_compressor_130,synth_cells,32522
band_compressor_130,timed_endpoints,53872
band_compressor_130,wire_length_um,4.12973e+06
band_compressor_compact,bench_bist_ready_low_cycles,10767
band_compressor_compact,bench_cycles,10264
band_compressor_compact,bench_idle_end_ns,30400.3
band_compressor_compact,bench_idle_start_ns,5410.3
band_compressor_compact,bench_input_words_per_cycle,1
band_compressor_compact,bench_literal_words_per_cycle,0.973
band_compressor_compact,bench_white_end_ns,73949.6
band_compressor_compact,bench_white_start_ns,5701.9
band_compressor_compact,bench_white_words_per_cycle,1
band_compressor_compact,bench_workload_end_ns,91009.4
band_compressor_compact,bench_workload_start_ns,5701.9
band_compressor_compact,cell_area_um2,793631
band_compressor_compact,core_area_um2,3.74962e+06
band_compressor_compact,die_area_um2,3.81853e+06
band_compressor_compact,die_aspect,1.5
band_compressor_compact,excepted_endpoints,5709
band_compressor_compact,exceptions,22
band_compressor_compact,hold_slack_ns,0.074996
band_compressor_compact,max_delays_ns,48.33
band_compressor_compact,period_ns,8.33
band_compressor_compact,power_mw,41.9514
band_compressor_compact,setup_slack_ns,0.411801
band_compressor_compact,synth_cells,32522
band_compressor_compact,timed_endpoints,53870
band_compressor_compact,wire_length_um,3.77609e+06
band_compressor_eco,bench_bist_ready_low_cycles,10767
band_compressor_eco,bench_cycles,10264
band_compressor_eco,bench_idle_end_ns,30400.3
band_compressor_eco,bench_idle_start_ns,5410.3
band_compressor_eco,bench_input_words_per_cycle,1
band_compressor_eco,bench_literal_words_per_cycle,0.973
band_compressor_eco,bench_white_end_ns,73949.6
band_compressor_eco,bench_white_start_ns,5701.9
band_compressor_eco,bench_white_words_per_cycle,1
band_compressor_eco,bench_workload_end_ns,91009.4
band_compressor_eco,bench_workload_start_ns,5701.9
band_compressor_eco,cell_area_um2,786845
band_compressor_eco,core_area_um2,4.55524e+06
band_compressor_eco,die_area_um2,4.62615e+06
band_compressor_eco,die_aspect,1.5
band_compressor_eco,excepted_endpoints,5709
band_compressor_eco,exceptions,22
band_compressor_eco,hold_slack_ns,0.124655
band_compressor_eco,max_delays_ns,48.33
band_compressor_eco,period_ns,8.33
band_compressor_eco,power_mw,41.5335
band_compressor_eco,setup_slack_ns,0.637078
band_compressor_eco,synth_cells,33231
band_compressor_eco,timed_endpoints,53881
band_compressor_eco,wire_length_um,4.02727e+06
band_compressor_rows32,bench_bist_ready_low_cycles,21007
band_compressor_rows32,bench_cycles,10264
band_compressor_rows32,bench_idle_end_ns,30400.3
band_compressor_rows32,bench_idle_start_ns,5410.3
band_compressor_rows32,bench_input_words_per_cycle,1
band_compressor_rows32,bench_literal_words_per_cycle,0.973
band_compressor_rows32,bench_white_end_ns,73949.6
band_compressor_rows32,bench_white_start_ns,5701.9
band_compressor_rows32,bench_white_words_per_cycle,1
band_compressor_rows32,bench_workload_end_ns,91009.4
band_compressor_rows32,bench_workload_start_ns,5701.9
band_compressor_rows32,cell_area_um2,818514
band_compressor_rows32,core_area_um2,6.3486e+06
band_compressor_rows32,die_area_um2,6.43779e+06
band_compressor_rows32,die_aspect,1.5
band_compressor_rows32,excepted_endpoints,5745
band_compressor_rows32,exceptions,22
band_compressor_rows32,hold_slack_ns,0.077084
band_compressor_rows32,max_delays_ns,48.33
band_compressor_rows32,period_ns,8.33
band_compressor_rows32,power_mw,45.0616
band_compressor_rows32,setup_slack_ns,0.418084
band_compressor_rows32,synth_cells,33311
band_compressor_rows32,timed_endpoints,54314
band_compressor_rows32,wire_length_um,4.80936e+06
