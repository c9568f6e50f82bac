name,figure,value
rodna_dcd,bench_bidir_mb_cycles,504
rodna_dcd,bench_lanes,11
rodna_dcd,cell_area_um2,1.32444e+06
rodna_dcd,core_area_um2,4.14447e+06
rodna_dcd,die_area_um2,4.2727e+06
rodna_dcd,excepted_endpoints,1712
rodna_dcd,exceptions,13
rodna_dcd,hold_slack_ns,0.050032
rodna_dcd,max_delays_ns,107.299
rodna_dcd,mb_cycles_times_lanes,5544
rodna_dcd,period_ns,7.299
rodna_dcd,power_mw,111.86
rodna_dcd,setup_slack_ns,0.19952
rodna_dcd,synth_cells,118845
rodna_dcd,timed_endpoints,101274
rodna_dcd,wire_length_um,5.85864e+06
