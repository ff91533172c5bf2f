name,figure,value
ashcroft_mdu,bench_ctu_cycles,26916
ashcroft_mdu,bench_merge_loop_cycles,3
ashcroft_mdu,cell_area_um2,8131.92
ashcroft_mdu,core_area_um2,62540.9
ashcroft_mdu,die_area_um2,62754.2
ashcroft_mdu,excepted_endpoints,976
ashcroft_mdu,exceptions,18
ashcroft_mdu,hold_slack_ns,0.002568
ashcroft_mdu,max_delays_ns,2.823
ashcroft_mdu,period_ns,0.941
ashcroft_mdu,power_mw,195.694
ashcroft_mdu,setup_slack_ns,0.007693
ashcroft_mdu,synth_cells,48931
ashcroft_mdu,timed_endpoints,36731
ashcroft_mdu,wire_length_um,681830
ashcroft_mdu_eco1,bench_ctu_cycles,26916
ashcroft_mdu_eco1,bench_merge_loop_cycles,3
ashcroft_mdu_eco1,cell_area_um2,8161.88
ashcroft_mdu_eco1,core_area_um2,62540.9
ashcroft_mdu_eco1,die_area_um2,62754.2
ashcroft_mdu_eco1,excepted_endpoints,1000
ashcroft_mdu_eco1,exceptions,18
ashcroft_mdu_eco1,hold_slack_ns,0.002585
ashcroft_mdu_eco1,max_delays_ns,2.823
ashcroft_mdu_eco1,period_ns,0.941
ashcroft_mdu_eco1,power_mw,195.706
ashcroft_mdu_eco1,setup_slack_ns,0.007688
ashcroft_mdu_eco1,synth_cells,48586
ashcroft_mdu_eco1,timed_endpoints,36779
ashcroft_mdu_eco1,wire_length_um,683696
ashcroft_mdu_eco2,bench_ctu_cycles,26916
ashcroft_mdu_eco2,bench_merge_loop_cycles,3
ashcroft_mdu_eco2,cell_area_um2,8163.62
ashcroft_mdu_eco2,core_area_um2,62540.9
ashcroft_mdu_eco2,die_area_um2,62754.2
ashcroft_mdu_eco2,excepted_endpoints,1008
ashcroft_mdu_eco2,exceptions,18
ashcroft_mdu_eco2,hold_slack_ns,0.002584
ashcroft_mdu_eco2,max_delays_ns,2.823
ashcroft_mdu_eco2,period_ns,0.941
ashcroft_mdu_eco2,power_mw,195.709
ashcroft_mdu_eco2,setup_slack_ns,0.007669
ashcroft_mdu_eco2,synth_cells,49481
ashcroft_mdu_eco2,timed_endpoints,36785
ashcroft_mdu_eco2,wire_length_um,684830
