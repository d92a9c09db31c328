# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift holds scan_mode and scan_en high, so every root mux passes scan_clk and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir cre_common.sdc]
source /opt/signoff/sdc.tcl

# reset synchronizers
# scan_mode high bypasses every reset synchronizer, so its flops drive nothing in this mode. the removal
# check at their clear pins has no meaning here, and repairing it put delay cells on the core reset's
# input, which the functional bound from that input to req_ready, cmd_valid and ret_valid runs through.
set_false_path -hold -to [get_pins -of_objects [get_cells *reset_sync.stage*] -filter "lib_pin_name == RESETN"]

# scan_clk: every port
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [delete_from_list [all_inputs] [get_ports {scan_clk scan_mode scan_en}]]

set_input_delay {*}$scan_outside -max 3000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
