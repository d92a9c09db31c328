source flow/settings.tcl

# reports of the routed design
# A session a mode after the last repair, with both corners on the extracted wires and the
# constraints as written, without the flow's own shift margins.
set report_mode $::env(REPORT_MODE)
set report_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $report_mode]
read_platform {slow fast}
read_db $results/final.odb
set ::clock_tree_built 1
read_constraints $report_sdc 0
set_wire_values
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}
read_constraints $report_sdc 0
set reports $results/final
file mkdir $reports

if {$report_mode eq "shift"} {
  report_worst_slack -max > $reports/wns_shift.rpt
  report_worst_slack -min > $reports/hold_shift.rpt
  report_tns > $reports/tns_shift.rpt
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/hold_paths_shift.rpt
  foreach file {wns_shift hold_shift tns_shift} {
    puts [string trim [read [open $reports/$file.rpt]]]
  }
  exit
}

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

# the core reset's assertion at the port gates
set channel [open $reports/reset_window.rpt w]
foreach port {req_ready cmd_valid ret_valid} {
  foreach corner {slow fast} {
    set path [find_timing_paths -from [get_ports core_rst_n] -to [get_ports $port] -path_delay max -corner $corner]
    puts $channel [format "%-10s %-5s arrival %6.1f ps  required %6.1f ps  slack %6.1f ps" $port $corner \
      [get_property $path arrival] [get_property $path required] [get_property $path slack]]
  }
}
close $channel
puts [string trim [read [open $reports/reset_window.rpt]]]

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
