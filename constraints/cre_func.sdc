# clocks
create_clock -name core_clk -period 694.4 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1111.1 [get_ports rx_clk$lane]
}
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 33 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_mode low selects the functional clock at every root mux and the synchronized resets.
# scan_en stays free, so that the flow times and repairs the chain links in this mode too.
set_case_analysis 0 [get_ports scan_mode]

# the root muxes are built hazard-free, with a consensus term through which the timer would carry
# scan_clk past scan_mode low. scan_clk clocks nothing in this mode, so its port is disabled.
set_disable_timing [get_ports scan_clk]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir cre_common.sdc]
source /opt/signoff/sdc.tcl

# rx_clk0 to rx_clk3: lane inputs, from the clock edge at the rx_clkN pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_data[*] lane${lane}_sideband[*]]]
  set_input_delay -clock rx_clk$lane -max 560 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 420 $lane_inputs
}

# core_clk: interfaces from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]

# sub-read commands
set_output_delay {*}$core_outside -max 330 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$core_outside -max 330 [get_ports cmd_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# requests and configuration
set_input_delay {*}$core_outside -max 310 [get_ports {req_data[*] req_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_data[*] req_valid}]
set_output_delay {*}$core_outside -max 310 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# host return
set_output_delay {*}$core_outside -max 280 [get_ports {ret_data[*] ret_tag[*] ret_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {ret_data[*] ret_tag[*] ret_valid}]
set_input_delay {*}$core_outside -max 280 [get_ports ret_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ret_ready]

# credit return
# the neighbour samples the gray count through its own synchronizer, so the bits are bounded from their
# flops instead of timed to a clock, and have no hold requirement. 150 ps keeps their spread at the pins
# well inside 100 ps, since no bit leaves its flop in less than about 50 ps at the slow corner.
set credits [get_ports {lane0_credit[*] lane1_credit[*] lane2_credit[*] lane3_credit[*]}]
set_output_delay -clock core_clk 0 $credits
set_max_delay -ignore_clock_latency 150 -to $credits
set_false_path -hold -to $credits

# resets
# the resets are asynchronous and enter through reset synchronizers and two-flop synchronizers, so they
# are bounded instead of timed, and have no hold requirement. one core period keeps the assertion at
# every synchronizer of a reset within one core cycle, and the core reset's assertion at the gates of
# req_ready, cmd_valid and ret_valid within the window that the interface states. the assertion reaches
# those gates, and the core registers that the reset clears, only through the synchronizer's clear
# (clear to QN, then the reset mux). the timer leaves clear and preset arcs out unless the variable
# below is set, and the bound would then end at the synchronizers' clear pins.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane 0 [get_ports lane${lane}_rst_n]
}
set resets [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]
set sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 694.4 -from $resets
set_false_path -hold -from $resets

# lane crossings
# each lane reaches the core only through its fifo (gray pointers into two-flop synchronizers, an entry
# read two core cycles after its pointer is seen) and through level synchronizers. one core period keeps
# the bits of a pointer within one sampling edge of each other and every entry settled before it is
# read, and a hold check has no meaning across the crossing.
foreach lane {0 1 2 3} {
  set_max_delay -ignore_clock_latency 694.4 -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency 694.4 -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# scan ports
# scan_en and the chains hold still in this mode, and scan_clk clocks no register here, so their paths to
# and from the functional clocks are bounded instead of timed, with the 6.7 ns that shift leaves inside
# the block (10 ns, less 3.0 ns outside and 0.3 ns of uncertainty). shift mode times them fully.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock scan_clk 0 $scan_inputs
set_output_delay -clock scan_clk 0 $scan_outputs
set_max_delay -ignore_clock_latency 6700 -from $scan_inputs
set_false_path -hold -from $scan_inputs

# scan_out is its chain's end gated by scan_mode, so it is held at 0 here and needs no exception.
