name,figure,value
ashcroft_mdu,bench_ctu_cycles,26916
ashcroft_mdu,bench_merge_loop_cycles,3
ashcroft_mdu,cell_area_um2,7981.14
ashcroft_mdu,core_area_um2,62411.7
ashcroft_mdu,die_area_um2,62411.7
ashcroft_mdu,excepted_endpoints,976
ashcroft_mdu,exceptions,18
ashcroft_mdu,hold_slack_ns,-0.016939
ashcroft_mdu,max_delays_ns,2.823
ashcroft_mdu,period_ns,0.941
ashcroft_mdu,power_mw,195.567
ashcroft_mdu,setup_slack_ns,-0.042442
ashcroft_mdu,synth_cells,48299
ashcroft_mdu,timed_endpoints,36711
ashcroft_mdu,wire_length_um,668859
