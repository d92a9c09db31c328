source flow/settings.tcl

# The fast corner alone is loaded, for the reason given in shift.tcl: it is where hold in shift binds.
read_platform {fast}
read_db $results/route.odb
set ::clock_tree_built 1
read_constraints $shift_sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Extraction drops the router's patches, so the routed design is written first.
write_db $results/shift_eco.odb
write_def $results/shift_eco.def
extract_wires $results/shift_eco.def $results/shift_eco.spef $shift_sdc_file fast
report_worst_slack -min
file mkdir $results/shift_eco
remove_fillers
global_route -start_incremental

# core tap trim
# The taps were padded to one arrival on estimated wires. On the extracted wires some came out
# later than the rest: in the first such layout two taps of the branch among the reorder macros
# lay 15 to 30 ps behind the taps' median and set the core insertion at 376.9 ps and the skew at
# 52.4 ps at SS. A tap whose registers' midpoint arrival lies more than half a pad step after the
# median of the core taps loses the pads nearest its driver, one step each, down to that median.
# The scan clock takes the same tree from the root multiplexers on, so the taps' spread in shift
# at FF, the corner loaded here, is theirs in func, and a step is the pad's delay at FF.
set block [ord::get_db_block]
set trim_taps {}
foreach net [$block getNets] {
  if {![regexp {^core_clock_(tap|port)_[0-9_]+$} [$net getName]]} {
    continue
  }
  set line_end 1
  foreach load [loads_of $net] {
    if {[regexp {^core_clock_(tap|port)_[0-9_]+_buffer$} [[$load getInst] getName]]} {
      set line_end 0
    }
  }
  if {$line_end} {
    lappend trim_taps $net
  }
}
set core_midpoints [lsort -real [lmap net $trim_taps {
  expr {[string match core_clock_tap_* [$net getName]] ? [tap_arrival $net early] : [continue]}
}]]
set median [lindex $core_midpoints [expr {[llength $core_midpoints] / 2}]]
set step [dict get $clock_pad_delay early]
set trimmed 0
foreach net $trim_taps {
  set excess [expr {[tap_arrival $net early] - $median}]
  set count [expr {int(round($excess / $step))}]
  set driver [driver_of $net]
  for {set pad 0} {$pad < $count} {incr pad} {
    set input [[$driver findITerm A] getNet]
    set padding [driver_of $input]
    if {$padding eq "" || ![string match [$net getName]_pad_* [$padding getName]]} {
      break
    }
    set upstream [[$padding findITerm A] getNet]
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $padding
    odb::dbNet_destroy $input
    [$driver findITerm A] connect $upstream
    incr trimmed
  }
  if {$count > 0} {
    puts [format "tap %s: %.1f ps after the median at FF, %d of %d pads taken out" [$net getName] $excess \
      [expr {min($pad, $count)}] $count]
  }
}
puts "core tap trim: median [format %.1f $median] ps at FF, $trimmed pads taken out"

set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $shift_eco_hold_margin]]
puts "hold ends in shift under the margin on the routed design: $hold_failing"
report_hold_ends $results/shift_eco/hold_ends.rpt $shift_eco_hold_margin

# hold in scan shift
# The repairs in func after the shift stage can take back some of its hold margin on the paths
# between roots, which only this mode times, so they are repaired again on extracted wires.
if {$hold_failing} {
  unset_dont_use $hold_cells
  repair_hold $shift_eco_hold_margin
  set_dont_use $dont_use_cells
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/shift_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
filler_placement $eco_fill_cells
global_connect
check_placement
write_db $results/shift_eco.odb
write_def $results/shift_eco.def
extract_wires $results/shift_eco.def $results/shift_eco.spef $shift_sdc_file fast
report_worst_slack -min
