name,figure,value
tms-base,bench_cycles,8161
tms-base,bench_equal_in_rate,1000
tms-base,bench_equal_out_rate,1000
tms-base,bench_freeze_input_stall,1
tms-base,bench_paired_out_rate,666
tms-base,bench_random_out_rate,807
tms-base,bench_single_in_rate,500
tms-base,bench_single_out_rate,500
tms-base,bench_spread_in_rate,1000
tms-base,bench_spread_out_rate,1000
tms-base,bench_tie_group0_rate,261
tms-base,bench_tie_group1_rate,261
tms-base,bench_tie_group2_rate,260
tms-base,cell_area_um2,12473.8
tms-base,core_area_um2,47055.1
tms-base,die_area_um2,49743
tms-base,excepted_endpoints,9296
tms-base,exceptions,14
tms-base,hold_slack_ns,0.00319
tms-base,max_delays_ns,1.25
tms-base,period_ns,1.25
tms-base,power_mw,161.929
tms-base,setup_slack_ns,0.018629
tms-base,synth_cells,77581
tms-base,timed_endpoints,60276
tms-base,wire_length_um,831863
tms-eco,bench_cycles,8161
tms-eco,bench_equal_in_rate,1000
tms-eco,bench_equal_out_rate,1000
tms-eco,bench_freeze_input_stall,1
tms-eco,bench_paired_out_rate,666
tms-eco,bench_random_out_rate,807
tms-eco,bench_single_in_rate,500
tms-eco,bench_single_out_rate,500
tms-eco,bench_spread_in_rate,1000
tms-eco,bench_spread_out_rate,1000
tms-eco,bench_tie_group0_rate,333
tms-eco,bench_tie_group1_rate,333
tms-eco,bench_tie_group2_rate,333
tms-eco,cell_area_um2,12490.3
tms-eco,core_area_um2,47055.1
tms-eco,die_area_um2,49743
tms-eco,eco_cells_added_moved,191
tms-eco,excepted_endpoints,9300
tms-eco,exceptions,14
tms-eco,hold_slack_ns,0.003195
tms-eco,max_delays_ns,1.25
tms-eco,period_ns,1.25
tms-eco,power_mw,161.967
tms-eco,setup_slack_ns,0.002463
tms-eco,synth_cells,77348
tms-eco,timed_endpoints,60284
tms-eco,wire_length_um,815128
