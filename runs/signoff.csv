name,figure,value
cre,bench_passthrough_cycles,11.5
cre,bench_rebuild_bytes_per_cycle,14.85
cre,bench_return_bytes_per_cycle,40.02
cre,cell_area_um2,17072.5
cre,core_area_um2,70345.4
cre,die_area_um2,72665.1
cre,excepted_endpoints,53914
cre,exceptions,14
cre,hold_slack_ns,0.007256
cre,max_delays_ns,7.5444
cre,period_ns,0.6944
cre,power_mw,337.933
cre,setup_slack_ns,0.000769
cre,synth_cells,78206
cre,timed_endpoints,138664
cre,wire_length_um,1.3266e+06
