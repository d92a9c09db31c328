# one side (flat or model) of one mode at one corner
set side $::env(VIEW_SIDE)
set mode $::env(VIEW_MODE)

foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
if {$side eq "flat"} {
  read_spef $::env(VIEW_SPEF)
}

# clocks
foreach {clock period} $::env(VIEW_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_disable_timing [get_ports scan_clk]
  # the functional constraints time the core reset through its synchronizer's clear, and the
  # models were written with those arcs
  set sta_preset_clear_arcs_enabled 1
} else {
  # The timer passes no rising edge through a clock gate whose test enable is held at 1, so scan_en
  # is held at the scan flops alone. On the flat side the gates' enables are left free.
  set_case_analysis 1 [get_ports scan_mode]
  if {$side eq "model"} {
    set_case_analysis 1 [get_ports scan_en]
  } else {
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  }
}

# load and derates as signed off
# The chip drives the ports with its own cells, so the drive is left out on both sides. The model's
# delays carry no derate, so the chip's derates apply to them as to any cell, here the block's own.
proc set_driving_cell {args} {}
source constraints/cre_common.sdc

# every port at 0 from its clock, with no exception, so that each figure is the design's own
set skipped [get_ports [concat [lmap {clock period} $::env(VIEW_CLOCKS) {set clock}] scan_mode \
  [expr {$mode eq "shift" ? "scan_en" : ""}]]]
proc clock_of {port} {
  if {$::mode eq "shift"} {
    return scan_clk
  }
  if {[regexp {^lane(\d)_(data|sideband|rst_n)} $port -> lane]} {
    return rx_clk$lane
  }
  return core_clk
}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $skipped $port] < 0} {
    lappend inputs $port
    set_input_delay 0 -clock [clock_of [get_full_name $port]] $port
  }
}
set outputs [get_ports -filter "direction == output"]
foreach port $outputs {
  set_output_delay 0 -clock [clock_of [get_full_name $port]] $port
}

# a port that reaches no register reads a slack of 0
proc unread {port direction} {
  if {[get_property $port slack_max] != 0} {
    return 0
  }
  return [expr {![llength [find_timing_paths $direction $port -path_delay max]]}]
}

proc period_of {port} {
  return [get_property [get_clocks [clock_of [get_full_name $port]]] period]
}

# Every port is at 0 from its clock edge with no drive and no uncertainty, so a slack gives the
# figure. Setup and hold count at the input pins from the edge at the clock pin, and output_max and
# output_min are the latest and earliest arrival at the output pins.
set channel [open $::env(VIEW_OUT) w]
foreach port $inputs {
  if {[unread $port -from]} {
    continue
  }
  set name [get_full_name $port]
  set clock [clock_of $name]
  set slack [get_property $port slack_max]
  if {$slack ne "INF" && $slack < 1e20} {
    puts $channel [format "%s\tsetup\t%s\t%.3f" $name $clock [expr {[period_of $port] - $slack}]]
  }
  set slack [get_property $port slack_min]
  if {$slack ne "INF" && $slack < 1e20} {
    puts $channel [format "%s\thold\t%s\t%.3f" $name $clock [expr {-$slack}]]
  }
}
foreach port $outputs {
  if {[unread $port -to]} {
    continue
  }
  set name [get_full_name $port]
  set clock [clock_of $name]
  set slack [get_property $port slack_max]
  if {$slack ne "INF" && $slack < 1e20} {
    puts $channel [format "%s\toutput_max\t%s\t%.3f" $name $clock [expr {[period_of $port] - $slack}]]
  }
  set slack [get_property $port slack_min]
  if {$slack ne "INF" && $slack < 1e20} {
    puts $channel [format "%s\toutput_min\t%s\t%.3f" $name $clock $slack]
  }
}
close $channel
puts "view_timing: [llength $inputs] inputs and [llength $outputs] outputs written"
