name,figure,value
pfb,bench_channels_served,128
pfb,bench_cycles,45188
pfb,bench_dump_to_result_cycles,14157
pfb,bench_epoch_end_ns,198003
pfb,bench_epoch_start_ns,101905
pfb,cell_area_um2,2.27364e+06
pfb,core_area_um2,5.90329e+06
pfb,die_area_um2,6.00956e+06
pfb,excepted_endpoints,1366
pfb,exceptions,11
pfb,hold_slack_ns,0.063456
pfb,max_delays_ns,6.788
pfb,period_ns,6.788
pfb,power_mw,102.873
pfb,setup_slack_ns,0.101745
pfb,synth_cells,97140
pfb,timed_endpoints,93829
pfb,wire_length_um,1.00674e+07
pfb-eco,bench_channels_served,128
pfb-eco,bench_cycles,45188
pfb-eco,bench_dump_to_result_cycles,14157
pfb-eco,bench_epoch_end_ns,198003
pfb-eco,bench_epoch_start_ns,101905
pfb-eco,cell_area_um2,2.27368e+06
pfb-eco,core_area_um2,5.90329e+06
pfb-eco,die_area_um2,6.00956e+06
pfb-eco,excepted_endpoints,1366
pfb-eco,exceptions,11
pfb-eco,hold_slack_ns,0.063456
pfb-eco,max_delays_ns,6.788
pfb-eco,period_ns,6.788
pfb-eco,power_mw,102.874
pfb-eco,setup_slack_ns,0.091215
pfb-eco,synth_cells,97044
pfb-eco,timed_endpoints,93829
pfb-eco,wire_length_um,1.0069e+07
