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

report_worst_slack -max > $reports/wns.rpt
report_worst_slack -min > $reports/hold.rpt
report_tns > $reports/tns.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 > $reports/latency_$corner.rpt
  report_clock_skew -corner $corner -digits 1 > $reports/skew_$corner.rpt
  report_clock_skew -hold -corner $corner -digits 1 > $reports/skew_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt
foreach file {wns hold tns area} {
  puts [string trim [read [open $reports/$file.rpt]]]
}

# clock arrivals at the registers
# The late arrival at every register clock pin, at the slower of the two corners, by clock, with
# the capture banks and the macros' lead over the registers that drive them apart.
proc arrival_of {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {name arrivals} {
  set arrivals [lsort -real $arrivals]
  return [format "%-24s %6d pins  %7.1f to %7.1f ps  spread %6.1f ps  mean %7.1f ps" $name [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

set block [ord::get_db_block]
set channel [open $reports/arrivals.rpt w]
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0 &&
        ![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      lappend arrivals [arrival_of $pin]
    }
  }
  puts $channel [spread "$clock registers" $arrivals]
}
foreach lane {0 1 2 3} {
  set arrivals {}
  foreach net [$block getNets] {
    if {[string match "rx_clk${lane}_capture_*" [$net getName]] && ![string match *_pad_* [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend arrivals [arrival_of [get_pins [[$iterm getInst] getName]/CLK]]
        }
      }
    }
  }
  puts $channel [spread "rx_clk$lane capture bank" $arrivals]
}

# the macros' lead over their earliest input register at the slow corner and, where their hold
# binds, at the fast one
foreach {edge property} {slow arrival_max_rise fast arrival_min_rise} {
  set leads {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set arrivals {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      set name [get_full_name [get_cells -quiet -of_objects $start]]
      set register [$block findInst [string map {\[ \\[ \] \\]} $name]]
      if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"} {
        lappend arrivals [get_property [get_pins [$register getName]/CLK] $property]
      }
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    lappend leads [expr {$earliest - [get_property [get_pins [$inst getName]/clk] $property]}]
  }
  puts $channel [spread "macro lead, $edge" $leads]
}
close $channel
puts [string trim [read [open $reports/arrivals.rpt]]]

# worst paths
source flow/paths.tcl
