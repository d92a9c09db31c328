source flow/settings.tcl

read_platform {slow fast}
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $shift_sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# hold in scan shift
# In shift every root carries scan_clk, so paths between the core and the lanes, and the scan
# outputs, are timed to one clock across roots of different insertion delay.
global_route
estimate_parasitics -global_routing
report_worst_slack -min
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement

global_route
estimate_parasitics -global_routing
report_worst_slack -min
report_design_area

write_db $results/shift.odb
write_def $results/shift.def
