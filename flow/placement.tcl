source flow/settings.tcl

read_platform
read_db $results/floorplan.odb
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Legalizing moves some cells of the repaired paths away again, so a second round follows.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

set reports $results/place
file mkdir $reports
report_design_area
report_design_area > $reports/area.rpt
report_worst_slack -max > $reports/wns.rpt
report_tns > $reports/tns.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt

# slack by clock
set clock_report [open $reports/clocks.rpt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {![llength $worst]} {
    puts $clock_report "$name: no paths"
    continue
  }
  set total 0.0
  set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 0 -path_group $name]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $clock_report [format "%-8s wns %8.1f ps  tns %10.1f ps  failing ends %d" \
    $name [get_property [lindex $worst 0] slack] $total [llength $failing]]
}
close $clock_report
puts [read [open $reports/clocks.rpt]]

# failing paths by register, last since it prices the best wires
report_failing_paths -format tsv -max_count 200 -file $reports/failing.tsv

check_routability -report_file $reports/congestion.rpt

write_db $results/place.odb
write_def $results/place.def
