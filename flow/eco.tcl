source flow/settings.tcl
source flow/write_final.tcl

read_platform {slow fast}
read_db $results/shift_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25



proc failing {kind margin} {
  return [llength [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]]
}

set reports $results/final
file mkdir $reports
write_final
extract_wires $results/final.def $results/final.spef $sdc_file
report_worst_slack -max
report_worst_slack -min
report_tns
set setup_failing [failing max $eco_setup_margin]
set hold_failing [failing min $eco_hold_margin]
puts "ends under the margins on the routed design: setup $setup_failing, hold $hold_failing"
report_hold_ends $reports/hold_ends.rpt $eco_hold_margin

# eco
# Repairs on extracted wires, with the changed nets routed again and the rest kept. Setup and hold
# are repaired to the ECO margins, and slew and capacitance to eco_design_margin percent of their
# limits, which the sign-off's slew on the long scan_mode nets once exceeded by 4%.
remove_fillers
global_route -start_incremental

# The reset bypasses' scan_mode inverters are kit cells that the RTL names at the smallest drive,
# and synthesis merges them into one that serves every lane. Sign-off read 332 ps of slew on its
# long net, where this extraction reads under 100 ps, so they are sized up here.
set bypass_inverter_cell INVx4_ASAP7_75t_SL
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_bypass.u_select_inverter [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $bypass_inverter_cell]
  }
}
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
if {$setup_failing || $hold_failing} {
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $eco_fill_cells
global_connect
check_placement
write_final
extract_wires $results/final.def $results/final.spef $sdc_file

