name,figure,value
corr_part,bench_channel_samples_per_kcycle,16000
corr_part,bench_epoch_update_cycles,31
corr_part,bench_virus_from_ns,217766
corr_part,bench_virus_to_ns,374438
corr_part,cell_area_um2,393930
corr_part,core_area_um2,1.24186e+06
corr_part,die_area_um2,1.2764e+06
corr_part,excepted_endpoints,1448
corr_part,exceptions,35
corr_part,hold_slack_ns,0.062979
corr_part,max_delays_ns,8.5
corr_part,period_ns,8.5
corr_part,power_mw,38.0522
corr_part,setup_slack_ns,0.335453
corr_part,synth_cells,18790
corr_part,timed_endpoints,31544
corr_part,wire_length_um,1.91194e+06
forth_corr,bench_channel_samples_per_kcycle,16000
forth_corr,bench_epoch_update_cycles,31
forth_corr,bench_virus_from_ns,217766
forth_corr,bench_virus_to_ns,374438
forth_corr,cell_area_um2,995382
forth_corr,core_area_um2,7.65477e+06
forth_corr,die_area_um2,7.7458e+06
forth_corr,excepted_endpoints,548
forth_corr,exceptions,35
forth_corr,hold_slack_ns,0.063793
forth_corr,max_delays_ns,8.5
forth_corr,period_ns,8.5
forth_corr,power_mw,168.258
forth_corr,setup_slack_ns,0.232842
forth_corr,synth_cells,29241
forth_corr,timed_endpoints,97916
forth_corr,wire_length_um,4.69022e+06
