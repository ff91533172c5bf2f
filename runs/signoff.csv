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
