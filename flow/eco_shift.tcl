source flow/settings.tcl
source flow/write_final.tcl
source flow/eco_hold.tcl

# last hold repair in shift
# As in the release's final stage: the ends that miss hold in shift after the func repairs are
# padded once more on the extracted wires, with the fast corner alone and the start's cells held.
# The cells and nets of func paths under eco_critical_slack of setup are left alone.
# hold margin of this pass, in ps
# The release's 2 ps had the pass pad two cmd_ready ends at +1.5 and +1.9 ps on the first ECO
# layout, and the delay cell that it sized there took func setup to -2.9 ps. The flow reads shift
# hold within 0.6 ps of the sign-off (final-38c), so 1 ps is kept.
set eco_shift_hold_margin 1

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
  -slack_max $eco_shift_hold_margin]]
puts "hold ends in shift under the margin after the func ECO: $hold_failing"
report_hold_ends $reports/hold_ends_shift.rpt $eco_shift_hold_margin
report_worst_slack -min

if {$hold_failing} {
  set cells {}
  set nets {}
  set channel [open $reports/func_critical.txt]
  while {[gets $channel line] >= 0} {
    lassign $line kind name
    lappend [expr {$kind eq "cell" ? "cells" : "nets"}] $name
  }
  close $channel
  set_dont_touch [get_cells [lsort -unique $cells]]
  set_dont_touch [get_nets [lsort -unique $nets]]
  puts "func critical cells and nets held: [llength [lsort -unique $cells]] and [llength [lsort -unique $nets]]"
  remove_fillers
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_hold $eco_shift_hold_margin
  set_dont_use $dont_use_cells
  eco_placement [read_start_cells $results/start_cells.txt]
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_shift.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement $eco_fill_cells
  global_connect
  check_placement
  write_final
  extract_wires $results/final.def $results/final.spef $shift_sdc_file fast
  read_constraints $shift_sdc_file 0
  report_worst_slack -min
}
