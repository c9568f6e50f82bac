name,figure,value
rodna_dcd,bench_bidir_mb_cycles,504
rodna_dcd,bench_lanes,11
rodna_dcd,cell_area_um2,1.32371e+06
rodna_dcd,core_area_um2,4.13397e+06
rodna_dcd,die_area_um2,4.26207e+06
rodna_dcd,excepted_endpoints,1708
rodna_dcd,exceptions,13
rodna_dcd,hold_slack_ns,0.051555
rodna_dcd,max_delays_ns,107.299
rodna_dcd,mb_cycles_times_lanes,5544
rodna_dcd,period_ns,7.299
rodna_dcd,power_mw,112.86
rodna_dcd,setup_slack_ns,0.239624
rodna_dcd,synth_cells,118950
rodna_dcd,timed_endpoints,101272
rodna_dcd,wire_length_um,5.83606e+06
