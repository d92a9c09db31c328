source flow/settings.tcl
source flow/write_final.tcl
source flow/eco_hold.tcl

# timing ECO after the functional patch
# The same repairs and margins as the release's final stage, on extracted wires, with the start's
# cells held in place around legalisation.
read_platform {slow fast}
read_db $results/patch.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# func setup slack under which the shift pass may touch no cell or net of the path, in ps
set eco_critical_slack 10

proc failing {kind margin} {
  return [llength [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]]
}

set reports $results/final
file mkdir $reports
set start [read_start_cells $results/start_cells.txt]
write_final
extract_wires $results/final.def $results/final.spef $sdc_file
report_worst_slack -max
report_worst_slack -min
report_tns
set setup_failing [failing max $eco_setup_margin]
set hold_failing [failing min $eco_hold_margin]
puts "ends under the margins after the patch: setup $setup_failing, hold $hold_failing"
report_hold_ends $reports/hold_ends.rpt $eco_hold_margin

remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
if {$setup_failing || $hold_failing} {
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
}
eco_placement $start
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $eco_fill_cells
global_connect
check_placement
write_final
extract_wires $results/final.def $results/final.spef $sdc_file
report_worst_slack -max
report_worst_slack -min

# later rounds
# The new cells' wires are first known once routed, so setup and hold are repaired again on them,
# up to three more rounds, until no end misses the margins.
for {set round 2} {$round <= 4} {incr round} {
  set setup_failing [failing max $eco_setup_margin]
  set hold_failing [failing min $eco_hold_margin]
  puts "ends under the margins before round $round: setup $setup_failing, hold $hold_failing"
  if {!$setup_failing && !$hold_failing} {
    break
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
  eco_placement $start
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_round_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement $eco_fill_cells
  global_connect
  check_placement
  write_final
  extract_wires $results/final.def $results/final.spef $sdc_file
  report_worst_slack -max
  report_worst_slack -min
}

# cells and nets on func paths with little setup slack, which the shift pass leaves alone: on the
# first ECO layout it sized a buffer on cmd_ready's func path to a delay cell for a shift hold end,
# and took func setup to -2.9 ps
set critical [open $reports/func_critical.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $eco_critical_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {$cell ne ""} {
      puts $critical [list cell [get_full_name $cell]]
    }
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      puts $critical [list net [get_full_name $net]]
    }
  }
}
close $critical

