source flow/settings.tcl

read_platform {slow fast}
read_db $results/shift.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set reports $results/groute
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
# read again on the estimated wires, for the reason given in extract_wires
read_sdc $sdc_file
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
report_hold_ends $reports/hold_ends.rpt $hold_margin
unset_dont_use $hold_cells
repair_hold $hold_margin
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_worst_slack -max > $reports/wns.rpt
report_worst_slack -min > $reports/hold.rpt
report_tns > $reports/tns.rpt
report_clock_latency -digits 1 > $reports/latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt
foreach file {wns hold tns area} {
  puts [string trim [read [open $reports/$file.rpt]]]
}

write_db $results/groute.odb
write_def $results/groute.def

# congestion map
source flow/congestion.tcl
