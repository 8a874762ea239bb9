name,figure,value
edec,bench_cycles,10631
edec,bench_lane_bins_per_cycle,0.9908
edec,bench_mixed_lane_bins_per_cycle,0.6016
edec,bench_unequal_lane_bins_per_cycle,0.8885
edec,cell_area_um2,16878.4
edec,core_area_um2,34152.2
edec,die_area_um2,35781.4
edec,excepted_endpoints,3784
edec,exceptions,20
edec,hold_slack_ns,0.005013
edec,max_delays_ns,16.111
edec,period_ns,1.111
edec,power_mw,111.603
edec,setup_slack_ns,0.010941
edec,synth_cells,106224
edec,timed_endpoints,84829
edec,wire_length_um,602832
