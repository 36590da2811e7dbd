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
tms-base,wire_length_um,812686
