source flow/settings.tcl

read_platform
read_db $results/floorplan.odb
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Every port that switches gets a buffer of its own, so that the neighbour sees one driver or load.
# The buffers are kept from the repairs, which would otherwise take some of them out again.
buffer_ports
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set iterms [[$port getNet] getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
  }
}

# capture banks
# Each lane's capture registers are held to a band along the west edge beside the lane's pins, so
# that every bit has a short way from its pin to its register.
set core [$block getCoreArea]
foreach lane {0 1 2 3} {
  set pin_ys {}
  foreach port [$block getBTerms] {
    if {[regexp "^lane${lane}_(data|sideband)\\\[" [$port getName]]} {
      lappend pin_ys [[$port getBBox] yCenter]
    }
  }
  set pin_ys [lsort -integer $pin_ys]
  set region [odb::dbRegion_create $block capture_bank_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [lindex $pin_ys 0] \
    [expr {[$core xMin] + [ord::microns_to_dbu $capture_band]}] [lindex $pin_ys end]
  set group [odb::dbGroup_create $region capture_bank_$lane]
  foreach clock_pin [capture_registers $lane] {
    $group addInst [$clock_pin getInst]
  }
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Legalizing moves some cells of the repaired paths away again, so a second round follows.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

set reports $results/place
file mkdir $reports
report_design_area
report_design_area > $reports/area.rpt
report_worst_slack -max > $reports/wns.rpt
report_tns > $reports/tns.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt

# slack by clock
set clock_report [open $reports/clocks.rpt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {![llength $worst]} {
    puts $clock_report "$name: no paths"
    continue
  }
  set total 0.0
  set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 0 -path_group $name]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $clock_report [format "%-8s wns %8.1f ps  tns %10.1f ps  failing ends %d" \
    $name [get_property [lindex $worst 0] slack] $total [llength $failing]]
}
close $clock_report
puts [read [open $reports/clocks.rpt]]

report_checks -path_delay max -group_path_count 200 -format end > $reports/failing.rpt

write_db $results/place.odb
write_def $results/place.def
