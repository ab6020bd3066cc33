name,figure,value
cardamom,bench_latency_core_cycles,11.17
cardamom,bench_lookup_link_cycles,5
cardamom,cell_area_um2,791980
cardamom,core_area_um2,3.00883e+06
cardamom,die_area_um2,6.04704e+06
cardamom,excepted_endpoints,3405
cardamom,exceptions,20
cardamom,hold_slack_ns,0.016728
cardamom,max_delays_ns,28
cardamom,period_ns,8.51
cardamom,power_mw,65.088
cardamom,setup_slack_ns,0.073615
cardamom,synth_cells,24827
cardamom,timed_endpoints,33945
cardamom,wire_length_um,4.85186e+06
