name,figure,value
pfb,bench_channels_served,128
pfb,bench_cycles,45197
pfb,bench_dump_to_result_cycles,14157
pfb,bench_epoch_end_ns,198064
pfb,bench_epoch_start_ns,101966
pfb,cell_area_um2,2.31246e+06
pfb,core_area_um2,5.90329e+06
pfb,die_area_um2,6.00956e+06
pfb,excepted_endpoints,1366
pfb,exceptions,10
pfb,hold_slack_ns,0.059423
pfb,max_delays_ns,6.788
pfb,period_ns,6.788
pfb,power_mw,67.7965
pfb,setup_slack_ns,0.104612
pfb,synth_cells,93365
pfb,timed_endpoints,115376
pfb,wire_length_um,1.01086e+07
