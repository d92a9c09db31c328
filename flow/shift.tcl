source flow/settings.tcl

# one corner a session
# The scan ports' budgets count from the register nearest the mean arrival of scan_clk. With both
# corners loaded that is a register near the mean at both at once, which a session of one corner, as
# in the sign-off, never picks: in one layout it was a lane reset synchronizer 80 ps after the fast
# corner's mean, and 623 outputs were padded for it. Hold in shift is repaired at the fast corner
# first and then at the slow one, each in a session of its own.
set corner $::env(SHIFT_CORNER)
read_platform [list $corner]
read_db $results/[dict get {fast scan.odb slow shift_fast.odb} $corner]
set ::clock_tree_built 1
read_constraints $shift_sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# hold in scan shift
# In shift every root carries scan_clk, so paths between the core and the lanes, and the scan
# outputs, are timed to one clock across roots of different insertion delay.
global_route
estimate_parasitics -global_routing
# read again on the estimated wires, for the reason given in extract_wires
read_constraints $shift_sdc_file
report_worst_slack -min
file mkdir $results/shift
report_hold_ends $results/shift/hold_ends_$corner.rpt $hold_margin
unset_dont_use $hold_cells
repair_hold $hold_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement

global_route
estimate_parasitics -global_routing
report_worst_slack -min
report_design_area

set output [dict get {fast shift_fast slow shift} $corner]
write_db $results/$output.odb
write_def $results/$output.def
