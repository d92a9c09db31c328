source flow/settings.tcl

# The fast corner alone is loaded, for the reason given in shift.tcl: it is where hold in shift binds.
read_platform {fast}
read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $shift_sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Extraction drops the router's patches, so the routed design is written first.
write_db $results/shift_eco.odb
write_def $results/shift_eco.def
extract_wires $results/shift_eco.def $results/shift_eco.spef $shift_sdc_file fast
report_worst_slack -min
set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin]]
puts "hold ends in shift under the margin on the routed design: $hold_failing"
file mkdir $results/shift_eco
report_hold_ends $results/shift_eco/hold_ends.rpt $eco_hold_margin

# hold in scan shift
# The repairs in func after the shift stage can take back some of its hold margin on the paths
# between roots, which only this mode times, so they are repaired again on extracted wires.
if {$hold_failing} {
  remove_fillers
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $dont_use_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/shift_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
  filler_placement $eco_fill_cells
  global_connect
  check_placement
  write_db $results/shift_eco.odb
  write_def $results/shift_eco.def
  extract_wires $results/shift_eco.def $results/shift_eco.spef $shift_sdc_file fast
  report_worst_slack -min
}
