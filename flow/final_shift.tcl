source flow/settings.tcl
source flow/write_final.tcl

# hold of the scan inputs, last
# The func ECO of the final stage mends slew on the scan inputs' nets, which func does not time
# for hold, and the shift ECO before it no longer sees them: on final-32 a slew buffer that it put
# on scan_in[15] left the path into a register behind a clock gate at -1.4 ps of hold in shift at
# FF, and -2.0 ps at the sign-off. The final design is timed again in shift at FF, the corner where
# hold in shift binds, and the ends under the shift ECO's margin are repaired on the scan inputs'
# paths alone: every other net stays as it is, since every other path of shift is also a func
# path, which this session does not time. Repaired on all nets (final-33), it padded cmd_ready's
# paths and broke func setup by 82 ps at the sign-off.
read_platform {fast}
read_db $results/final.odb
set ::clock_tree_built 1
read_constraints $shift_sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
read_spef -corner fast $results/final.spef
# read again on the extracted wires, for the reason given in extract_wires
read_constraints $shift_sdc_file

set reports $results/final
file mkdir $reports
report_worst_slack -min
set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $shift_eco_hold_margin]]
puts "hold ends in shift under the margin on the final design: $hold_failing"
report_hold_ends $reports/shift_hold_ends.rpt $shift_eco_hold_margin

# The scan inputs' nets run from each scan_in port through its buffers to the first scan flop.
set block [ord::get_db_block]
set open_nets {}
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  while {$net ne "NULL"} {
    dict set open_nets [$net getName] 1
    set loads [loads_of $net]
    set next "NULL"
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
}
set closed {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend closed $net
  }
}
puts "scan input nets open to the repair: [dict size $open_nets]"

# The repair runs whether or not an end fails, so that the router's report of this pass exists.
remove_fillers
global_route -start_incremental
if {$hold_failing} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $shift_eco_hold_margin
  set_dont_use $dont_use_cells
}
foreach net $closed {
  $net setDoNotTouch 0
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/shift_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $eco_fill_cells
global_connect
check_placement
write_final
extract_wires $results/final.def $results/final.spef $shift_sdc_file fast
report_worst_slack -min
