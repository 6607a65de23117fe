name,figure,value
pfb,bench_channels_served,128
pfb,bench_cycles,45197
pfb,bench_dump_to_result_cycles,14157
pfb,bench_epoch_end_ns,198064
pfb,bench_epoch_start_ns,101966
pfb,cell_area_um2,2.30011e+06
pfb,core_area_um2,5.90329e+06
pfb,die_area_um2,6.00956e+06
pfb,excepted_endpoints,1369
pfb,exceptions,10
pfb,hold_slack_ns,0.065459
pfb,max_delays_ns,6.788
pfb,period_ns,6.788
pfb,power_mw,68.4014
pfb,setup_slack_ns,0.109891
pfb,synth_cells,93219
pfb,timed_endpoints,115401
pfb,wire_length_um,1.00868e+07
