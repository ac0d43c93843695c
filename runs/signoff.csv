name,figure,value
lrc_dir,bench_codeword_cycles,34
lrc_dir,bench_decode_latency_cycles,72
lrc_dir,bench_power_from_ns,18
lrc_dir,bench_power_to_ns,7674
lrc_dir,cell_area_um2,14577.8
lrc_dir,core_area_um2,30946.9
lrc_dir,die_area_um2,32514.6
lrc_dir,excepted_endpoints,0
lrc_dir,exceptions,2
lrc_dir,hold_slack_ns,0.010864
lrc_dir,period_ns,1.25
lrc_dir,power_mw,84.9403
lrc_dir,setup_slack_ns,0.13248
lrc_dir,synth_cells,81627
lrc_dir,timed_endpoints,54914
lrc_dir,wire_length_um,690135
lrc_top,bench_codeword_cycles,34
lrc_top,bench_decode_latency_cycles,72
lrc_top,bench_power_from_ns,376
lrc_top,bench_power_to_ns,6758
lrc_top,cell_area_um2,7893.76
lrc_top,core_area_um2,299357
lrc_top,die_area_um2,304811
lrc_top,excepted_endpoints,368
lrc_top,exceptions,14
lrc_top,hold_slack_ns,0.01046
lrc_top,max_delays_ns,11.25
lrc_top,period_ns,1.25
lrc_top,power_mw,689.202
lrc_top,setup_slack_ns,0.018248
lrc_top,synth_cells,27181
lrc_top,timed_endpoints,40846
lrc_top,wire_length_um,897879
