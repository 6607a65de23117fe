name,figure,value
pfb,bench_channels_served,128
pfb,bench_cycles,45188
pfb,bench_dump_to_result_cycles,14157
pfb,bench_epoch_end_ns,198003
pfb,bench_epoch_start_ns,101905
pfb,cell_area_um2,2.27906e+06
pfb,core_area_um2,5.90329e+06
pfb,die_area_um2,6.00956e+06
pfb,excepted_endpoints,1366
pfb,exceptions,10
pfb,hold_slack_ns,0.027078
pfb,max_delays_ns,6.788
pfb,period_ns,6.788
pfb,power_mw,66.7251
pfb,setup_slack_ns,0.148392
pfb,synth_cells,93003
pfb,timed_endpoints,116388
pfb,wire_length_um,9.75888e+06
