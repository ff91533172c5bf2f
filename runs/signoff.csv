name,figure,value
ashcroft_mdu,bench_ctu_cycles,26916
ashcroft_mdu,bench_merge_loop_cycles,3
ashcroft_mdu,cell_area_um2,7979.85
ashcroft_mdu,core_area_um2,62411.7
ashcroft_mdu,die_area_um2,62411.7
ashcroft_mdu,excepted_endpoints,976
ashcroft_mdu,exceptions,18
ashcroft_mdu,hold_slack_ns,-0.017687
ashcroft_mdu,max_delays_ns,2.823
ashcroft_mdu,period_ns,0.941
ashcroft_mdu,power_mw,195.578
ashcroft_mdu,setup_slack_ns,-0.019363
ashcroft_mdu,synth_cells,48299
ashcroft_mdu,timed_endpoints,36711
ashcroft_mdu,wire_length_um,670393
