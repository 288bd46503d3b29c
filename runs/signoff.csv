name,figure,value
corr_part,accumulate_bins,1024
corr_part,bench_accumulate_cycles,512
corr_part,bench_bins_per_cycle,2
corr_part,bench_broadcast_latency_edges,9
corr_part,bench_capture_to_butterfly_cycles,14
corr_part,bench_epoch_cycles,28651
corr_part,bench_idle_end_ns,71816.4
corr_part,bench_idle_start_ns,5151.8
corr_part,bench_one_end_ns,150410
corr_part,bench_one_start_ns,145889
corr_part,bench_result_spacing_cycles,34502
corr_part,bench_window_end_ns,850410
corr_part,bench_window_start_ns,845889
corr_part,cell_area_um2,213192
corr_part,core_area_um2,1.2371e+06
corr_part,die_area_um2,1.28909e+06
corr_part,excepted_endpoints,16
corr_part,exceptions,8
corr_part,hold_slack_ns,0.03716
corr_part,max_delays_ns,8.695
corr_part,period_ns,8.695
corr_part,power_mw,35.8843
corr_part,setup_slack_ns,1.06779
corr_part,synth_cells,13715
corr_part,timed_endpoints,10907
corr_part,wire_length_um,743185
corr_top,accumulate_bins,1024
corr_top,bench_accumulate_cycles,512
corr_top,bench_bins_per_cycle,2
corr_top,bench_broadcast_latency_edges,9
corr_top,bench_capture_to_butterfly_cycles,14
corr_top,bench_epoch_cycles,28651
corr_top,bench_idle_end_ns,71816.4
corr_top,bench_idle_start_ns,5151.8
corr_top,bench_one_end_ns,150410
corr_top,bench_one_start_ns,145889
corr_top,bench_result_spacing_cycles,34502
corr_top,bench_window_end_ns,850410
corr_top,bench_window_start_ns,845889
corr_top,cell_area_um2,515994
corr_top,core_area_um2,4.32712e+06
corr_top,die_area_um2,7.05208e+06
corr_top,excepted_endpoints,370
corr_top,exceptions,18
corr_top,hold_slack_ns,0.034563
corr_top,max_delays_ns,8.695
corr_top,period_ns,8.695
corr_top,power_mw,174.305
corr_top,setup_slack_ns,0.172986
corr_top,synth_cells,26268
corr_top,timed_endpoints,33340
corr_top,wire_length_um,2.29201e+06
corr_top_eco,accumulate_bins,1024
corr_top_eco,bench_accumulate_cycles,512
corr_top_eco,bench_bins_per_cycle,2
corr_top_eco,bench_broadcast_latency_edges,9
corr_top_eco,bench_capture_to_butterfly_cycles,14
corr_top_eco,bench_epoch_cycles,28651
corr_top_eco,bench_idle_end_ns,71816.4
corr_top_eco,bench_idle_start_ns,5151.8
corr_top_eco,bench_one_end_ns,150410
corr_top_eco,bench_one_start_ns,145889
corr_top_eco,bench_result_spacing_cycles,34502
corr_top_eco,bench_window_end_ns,850410
corr_top_eco,bench_window_start_ns,845889
corr_top_eco,cell_area_um2,511398
corr_top_eco,core_area_um2,4.32712e+06
corr_top_eco,die_area_um2,7.05208e+06
corr_top_eco,excepted_endpoints,370
corr_top_eco,exceptions,20
corr_top_eco,hold_slack_ns,0.068706
corr_top_eco,max_delays_ns,8.695
corr_top_eco,period_ns,8.695
corr_top_eco,power_mw,174.726
corr_top_eco,setup_slack_ns,0.249908
corr_top_eco,synth_cells,25738
corr_top_eco,timed_endpoints,32713
corr_top_eco,wire_length_um,2.28552e+06
