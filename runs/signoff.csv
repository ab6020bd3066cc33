name,figure,value
cardamom,bench_latency_core_cycles,11.17
cardamom,bench_lookup_link_cycles,5
cardamom,cell_area_um2,794905
cardamom,core_area_um2,3.00883e+06
cardamom,die_area_um2,6.04704e+06
cardamom,excepted_endpoints,3344
cardamom,exceptions,20
cardamom,hold_slack_ns,0.021134
cardamom,max_delays_ns,28
cardamom,period_ns,8.51
cardamom,power_mw,65.5499
cardamom,setup_slack_ns,0.120638
cardamom,synth_cells,25345
cardamom,timed_endpoints,34180
cardamom,wire_length_um,4.52966e+06
cardamom_compact,bench_latency_core_cycles,11.17
cardamom_compact,bench_lookup_link_cycles,5
cardamom_compact,cell_area_um2,791989
cardamom_compact,core_area_um2,2.93881e+06
cardamom_compact,die_area_um2,5.95409e+06
cardamom_compact,excepted_endpoints,3439
cardamom_compact,exceptions,20
cardamom_compact,hold_slack_ns,0.01835
cardamom_compact,max_delays_ns,28
cardamom_compact,period_ns,8.51
cardamom_compact,power_mw,65.4491
cardamom_compact,setup_slack_ns,0.167268
cardamom_compact,synth_cells,24827
cardamom_compact,timed_endpoints,33973
cardamom_compact,wire_length_um,4.64767e+06
