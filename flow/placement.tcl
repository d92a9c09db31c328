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

# The placement weights nets by timing but keeps the netlist as it is. Its buffering at 18% and 30%
# overflow, kept by default, left 6,900 repair buffers on wires that the finished placement
# shortened; without it the repairs below put in 900 fewer (final-38e).
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# scan enable tree
# scan_en reaches the SE pin of every scan flop and clock gate, 27,067 pins. Left to timing-driven
# placement it took 1,551 buffers and inverter pairs, in chains up to 42 deep (final-30). It is
# built here by plan instead: the pins are split by place into groups of at most
# scan_enable_leaf_size, each driven by a buffer at its middle, and those buffers' inputs again
# into groups of scan_enable_branch_size, up to the port's buffer. scan_en is held for the whole of
# a mode (constant in shift, no timed path in func), so the tree is sized for slew and load alone;
# the repair below still mends any net of it that breaks a limit.
proc add_net_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}
set scan_enable_net [[$block findBTerm scan_en] getNet]
set port_loads [loads_of $scan_enable_net]
if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getInst] findITerm Y] ne "NULL"} {
  set scan_enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
# Timing-driven placement has already buffered the net, with buffers and inverter pairs. That tree
# is taken down first: every pin that it reached comes back to the port buffer's net, which fails
# if any of them was reached through an odd number of inverters.
proc enable_tree {net inverted cells} {
  set pins {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [$inst findITerm Y] ne "NULL"} {
      lassign [enable_tree [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(CK)?INV} $master]}] $cells] \
        found cells
      lappend pins {*}$found
      lappend cells $inst
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] ([[$inst getMaster] getName] [[$load getMTerm] getName]) inverted"
    } else {
      lappend pins $load
    }
  }
  return [list $pins $cells]
}
lassign [enable_tree $scan_enable_net 0 {}] loads removed
foreach load $loads {
  $load disconnect
  $load connect $scan_enable_net
}
foreach cell $removed {
  set output [[$cell findITerm Y] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
puts "scan enable tree: [llength $removed] buffers and inverters of placement taken down, [llength $loads] pins"
set size $scan_enable_leaf_size
set level 0
set tree_buffers 0
while {[llength $loads] > $size} {
  set inputs {}
  set index 0
  foreach part [partition_sinks $loads [expr {int(ceil(double([llength $loads]) / $size))}]] {
    lassign [centroid $part] x y
    lappend inputs [add_net_buffer scan_enable_${level}_$index $scan_enable_cell $x $y $part]
    incr index
    incr tree_buffers
  }
  foreach input $inputs {
    $input connect $scan_enable_net
  }
  set loads $inputs
  set size $scan_enable_branch_size
  incr level
}
puts "scan enable tree: $tree_buffers buffers in $level levels"
detailed_placement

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
