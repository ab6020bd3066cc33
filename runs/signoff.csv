name,figure,value
cardamom,bench_latency_core_cycles,11.17
cardamom,bench_lookup_link_cycles,5
cardamom,cell_area_um2,832935
cardamom,core_area_um2,3.07989e+06
cardamom,die_area_um2,6.14125e+06
cardamom,excepted_endpoints,3444
cardamom,exceptions,20
cardamom,hold_slack_ns,-0.155776
cardamom,max_delays_ns,28
cardamom,period_ns,8.51
cardamom,power_mw,76.4726
cardamom,setup_slack_ns,-7.43287
cardamom,synth_cells,24735
cardamom,timed_endpoints,33977
cardamom,wire_length_um,4.83807e+06
