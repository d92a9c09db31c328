name,figure,value
cre,bench_passthrough_cycles,11.4
cre,bench_rebuild_bytes_per_cycle,14.41
cre,bench_return_bytes_per_cycle,40.01
cre,cell_area_um2,15976.8
cre,core_area_um2,70345.4
cre,die_area_um2,72665.1
cre,excepted_endpoints,62202
cre,exceptions,15
cre,hold_slack_ns,0.003122
cre,max_delays_ns,7.5444
cre,period_ns,0.6944
cre,power_mw,325.068
cre,setup_slack_ns,0.013761
cre,synth_cells,69530
cre,timed_endpoints,142026
cre,wire_length_um,1.29972e+06
cre-eco1,bench_passthrough_cycles,11.4
cre-eco1,bench_rebuild_bytes_per_cycle,14.41
cre-eco1,bench_return_bytes_per_cycle,40.01
cre-eco1,cell_area_um2,15806.5
cre-eco1,core_area_um2,70345.4
cre-eco1,die_area_um2,72665.1
cre-eco1,excepted_endpoints,56022
cre-eco1,exceptions,14
cre-eco1,hold_slack_ns,0.002133
cre-eco1,max_delays_ns,7.5444
cre-eco1,period_ns,0.6944
cre-eco1,power_mw,322.6
cre-eco1,setup_slack_ns,0.003022
cre-eco1,synth_cells,68418
cre-eco1,timed_endpoints,141838
cre-eco1,wire_length_um,1.23516e+06
