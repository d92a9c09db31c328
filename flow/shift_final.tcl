source flow/settings.tcl
source flow/write_final.tcl

# last hold repair in shift
# The func ECO mends setup on the core's input paths that the shift ECO padded for hold, and on
# the first layout with shift margins of 3 and 7 ps it took a pad of two input paths back and left
# them 3.3 ps short of hold in shift at the sign-off (final-39a). The ends that miss hold in shift
# after it are padded once more here, on the extracted wires, with only the constraints' own hold
# asked and the fast corner loaded, as in the shift ECO.
read_platform {fast}
read_db $results/final.odb
set ::clock_tree_built 1
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
read_spef $results/final.spef
read_constraints $shift_sdc_file 0

set reports $results/final
file mkdir $reports
set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $shift_final_hold_margin]]
puts "hold ends in shift under the margin after the func ECO: $hold_failing"
report_hold_ends $reports/hold_ends_shift.rpt $shift_final_hold_margin
report_worst_slack -min

if {$hold_failing} {
  remove_fillers
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_hold $shift_final_hold_margin
  set_dont_use $dont_use_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_shift.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement $eco_fill_cells
  global_connect
  check_placement
  write_final
  extract_wires $results/final.def $results/final.spef $shift_sdc_file fast
  read_constraints $shift_sdc_file 0
  report_worst_slack -min
} else {
  set channel [open $reports/drc_shift.rpt w]
  puts $channel "no routing pass: no hold end in shift under the margin"
  close $channel
}
