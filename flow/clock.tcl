source flow/settings.tcl

read_platform {slow fast}
read_db $results/place.odb
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# A buffer takes the name of its output net with a suffix, since a netlist reader refuses an
# instance and a net of one name.
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# A line of buffers from the end of a net towards a point, one every clock_repeater_spacing, the
# first at the start. The net of the last buffer reaches the point.
proc clock_line {name cell input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::clock_repeater_spacing)))}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set net [add_clock_buffer ${name}_$index $cell $x $y $net]
    lappend ::trunk_nets $net
  }
  return $net
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}

# Sinks are halved at the median of the longer side of their bounding box, so every group holds
# the same number of registers whatever their density. A register clock gate counts as the
# registers that it drives, so that branches and taps hold equal shares of registers, as they did
# before there were gates.
proc sink_weight {sink} {
  set gated [[$sink getInst] findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    return 1
  }
  return [llength [loads_of [$gated getNet]]]
}

proc weighted_centroid {sinks} {
  set x 0.0
  set y 0.0
  set total 0
  foreach sink $sinks {
    set weight [sink_weight $sink]
    lassign [location_of [$sink getInst]] sink_x sink_y
    set x [expr {$x + $weight * $sink_x}]
    set y [expr {$y + $weight * $sink_y}]
    incr total $weight
  }
  return [list [expr {$x / $total}] [expr {$y / $total}]]
}

proc split_sinks {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [location_of [$sink getInst]] x y
    lappend keyed [list $x $y $sink]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted {}
  foreach item [lsort -real -index $axis $keyed] {
    lappend sorted [lindex $item 2]
  }
  set total 0
  foreach sink $sorted {
    incr total [sink_weight $sink]
  }
  set half 0
  set sum 0
  foreach sink $sorted {
    if {$half > 0 && 2 * $sum >= $total} {
      break
    }
    incr sum [sink_weight $sink]
    incr half
  }
  return [concat [split_sinks [lrange $sorted 0 $half-1] [expr {$parts / 2}]] \
            [split_sinks [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# roots
# Each root multiplexer goes right beside its clock pin, the core's on the south edge and the
# lanes' on the west edge.
set roots {}
foreach port $clock_ports {
  set pin [[$block findBTerm $port] getBBox]
  set pin_x [ord::dbu_to_microns [$pin xCenter]]
  set pin_y [ord::dbu_to_microns [$pin yCenter]]
  set mux [[lindex [[$block findNet $port] getITerms] 0] getInst]
  if {$port eq "core_clk"} {
    set location [list $pin_x [expr {$core_bottom + 1.0}]]
  } else {
    set location [list [expr {$core_left + 1.0}] $pin_y]
  }
  $mux setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $mux setPlacementStatus PLACED
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set roots $port [$iterm getNet]
    }
  }
}

# The root multiplexers are sized up: the RTL's cell was the slowest stage of each clock.
dict for {port root} $roots {
  [driver_of $root] swapMaster [[ord::get_db] findMaster $root_cell]
}

# Root multiplexer selects
# scan_mode selects each root multiplexer's clock directly and through an inverter. It is static
# in both modes, but the sign-off's timer gives the multiplexer's output the slew of its slowest
# input edge, static or not, where this layout's timer and the timing models take the clock
# input's. Each multiplexer's select therefore gets a driver of its own beside it, which drives
# the select pin and the inverter, and the inverter moves beside it too and is sized up, so that
# the select's edges are no slower than the clock's.
dict for {port root} $roots {
  set mux [driver_of $root]
  lassign [location_of $mux] x y
  set select [$mux findITerm B2]
  set inverter [driver_of [[$mux findITerm A2] getNet]]
  if {$inverter eq "" || [$inverter findITerm A] eq "NULL" || [[$inverter findITerm A] getNet] ne [$select getNet]} {
    error "root multiplexer of $port: its A2 input is not the inverse of its select"
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $select_driver_cell] ${port}_select_buffer]
  set net [odb::dbNet_create $block ${port}_select]
  [$driver findITerm A] connect [$select getNet]
  [$driver findITerm Y] connect $net
  $select disconnect
  $select connect $net
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $net
  $inverter swapMaster [[ord::get_db] findMaster $select_inverter_cell]
  foreach inst [list $driver $inverter] {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
  }
}

# scan clock
# scan_clk reaches each root multiplexer over a line of its own from the port's buffer, in place of
# the buffers that placement put on it while it was timed as data.
proc scan_clock_inputs {net} {
  set inputs {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
      set output [[$inst findITerm Y] getNet]
      lappend inputs {*}[scan_clock_inputs $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set scan_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set scan_source [[$scan_buffer findITerm Y] getNet]
lassign [location_of $scan_buffer] scan_x scan_y
foreach input [scan_clock_inputs $scan_source] {
  set mux [$input getInst]
  lassign [location_of $mux] x y
  $input disconnect
  $input connect [clock_line [$mux getName]_scan $clock_tap_cell $scan_source $scan_x $scan_y $x $y]
}

# macro clock pins off
# The macros get taps of their own below, so the tree builder must not see them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm $macro_clock_pin]
    lappend macros $inst
    $clock_pin disconnect
  }
}

# register clock gates
# Synthesis puts a clock gate on each set of up to 16 registers that share an enable, but chose the
# registers of each gate by bit number, so one gate's registers lay up to 200 um apart and its
# registers were clocked up to 200 ps after it. The gates that share an enable and a clock are
# interchangeable, so their registers are pooled and split again by place, an equal share to each
# gate, and each gate goes to the middle of its own. It then drives them without a tree, as a leaf
# buffer would, and is sized up: to 16 registers at SS the synthesized ICGx2 took up to 48 ps with
# 80 ps of slew, ICGx5 34 ps and 38 ps, ICGx6p67DC 25 ps and 28 ps (register_gate_cell). The
# lane fifo's entry gates are placed with their lanes below.
set register_gates {}
set gate_sets {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] eq "NULL" || [string match *u_entry_gate* [$inst getName]]} {
    continue
  }
  lappend register_gates $inst
  dict lappend gate_sets [list [[$inst findITerm ENA] getNet] [[$inst findITerm CLK] getNet]] $inst
}
proc span_of {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [location_of [$sink getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}
proc split_by_span {sinks limit} {
  if {[llength $sinks] < 2 || [span_of $sinks] <= $limit} {
    return [list $sinks]
  }
  return [concat {*}[lmap half [partition_sinks $sinks 2] {split_by_span $half $limit}]]
}

# A share still wider than register_gate_span (a few control registers of one enable spread over
# the core) is halved until it fits, and each new share gets a copy of the gate, on the same enable,
# clock and test enable.
set copies 0
dict for {key gates} $gate_sets {
  set sinks {}
  foreach gate $gates {
    lappend sinks {*}[loads_of [[$gate findITerm GCLK] getNet]]
  }
  set parts {}
  foreach part [partition_sinks $sinks [llength $gates]] {
    lappend parts {*}[split_by_span $part $register_gate_span]
  }
  set first [lindex $gates 0]
  for {set index [llength $gates]} {$index < [llength $parts]} {incr index} {
    set copy [odb::dbInst_create $block [$first getMaster] [$first getName]_copy_$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$first findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block [$copy getName]_gclk]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    lappend gates $copy
    lappend register_gates $copy
    incr copies
  }
  foreach gate $gates part $parts {
    $gate swapMaster [[ord::get_db] findMaster $register_gate_cell]
    move_sinks $part [[$gate findITerm GCLK] getNet]
    lassign [centroid $part] x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
  }
}
puts "register clock gates: [llength $register_gates] in [dict size $gate_sets] sets of one enable, $copies of them copies"

# core port registers
# The registers on the core's port paths (the first after an input, the last before an output) get
# taps of their own, which the balance below sets to the core taps' arrival, so that each lies close
# to the mean arrival from which the port budgets count. Clock, scan and reset ports are left out:
# a reset reaches every register through the synchronizers' reset arcs.
set core_root [dict get $roots core_clk]
set port_inputs {}
set port_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] >= 0 || [string match scan_* $name] || [string match *_rst_n $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend port_inputs $port
  } else {
    lappend port_outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $port_inputs -flat -endpoints_only] \
               [get_fanin -to $port_outputs -flat -startpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  # the database keeps the netlist's escaped brackets
  if {$cell ne "" && ![string match ICG* [get_property $cell ref_name]]} {
    dict set port_registers [string map {\[ \\[ \] \\]} [get_full_name $cell]] 1
  }
}
set core_sinks {}
set port_sinks {}
foreach sink [loads_of $core_root] {
  if {[dict exists $port_registers [[$sink getInst] getName]]} {
    lappend port_sinks $sink
  } else {
    lappend core_sinks $sink
  }
}
puts "core_clk: [llength $core_sinks] registers, [llength $port_sinks] port registers"

# core clock
# From the root multiplexer a trunk runs to the middle of the registers. There four drivers each
# run a line to the middle of a quarter of the registers, where core_branch_taps more run lines to
# as many taps, each at the middle of an equal share. The register clock gates of the quarter get
# taps of their own, about core_gate_tap_gates gates each: hung among the registers, each tap's
# tree made its registers wait for the gates' branches, one gate delay deeper, and the core
# insertion rose from 362 to 371-387 ps. Apart, the gates' taps are balanced like the others, by
# the registers behind the gates. With core_gate_tap_gates at 0 the gates stay among the
# registers. The tree builder then builds each tap's own tree.
# The port registers are split into core_port_taps groups, each reached by a line from the nearest
# branch point.
set trunk_nets {}
lassign [weighted_centroid $core_sinks] centre_x centre_y
lassign [location_of [driver_of $core_root]] root_x root_y
set trunk [clock_line core_clock_trunk $clock_trunk_cell $core_root $root_x $root_y $centre_x $centre_y]
set core_taps {}
set branch_points {}
set branch 0
foreach branch_sinks [split_sinks $core_sinks 4] {
  lassign [weighted_centroid $branch_sinks] branch_x branch_y
  set branch_net [clock_line core_clock_branch_$branch $clock_trunk_cell $trunk \
    $centre_x $centre_y $branch_x $branch_y]
  lappend branch_points [list $branch_net $branch_x $branch_y]
  set branch_registers {}
  set branch_gates {}
  foreach sink $branch_sinks {
    if {$core_gate_tap_gates > 0 && [[$sink getInst] findITerm GCLK] ne "NULL"} {
      lappend branch_gates $sink
    } else {
      lappend branch_registers $sink
    }
  }
  set tap 0
  foreach tap_sinks [split_sinks $branch_registers $core_branch_taps] {
    lassign [weighted_centroid $tap_sinks] x y
    set tap_net [clock_line core_clock_tap_${branch}_$tap $clock_tap_cell $branch_net \
      $branch_x $branch_y $x $y]
    move_sinks $tap_sinks $tap_net
    lappend core_taps $tap_net
    incr tap
  }
  set tap 0
  set parts [expr {max(1, int(round(double([llength $branch_gates]) / max(1, $core_gate_tap_gates))))}]
  foreach tap_sinks [expr {[llength $branch_gates] ? [partition_sinks $branch_gates $parts] : {}}] {
    lassign [centroid $tap_sinks] x y
    set tap_net [clock_line core_clock_gate_tap_${branch}_$tap $clock_tap_cell $branch_net \
      $branch_x $branch_y $x $y]
    move_sinks $tap_sinks $tap_net
    lappend core_taps $tap_net
    incr tap
  }
  incr branch
}
proc nearest_branch {x y} {
  set nearest {}
  foreach point $::branch_points {
    lassign $point branch_net branch_x branch_y
    set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance {*}$point]
    }
  }
  return [lrange $nearest 1 end]
}

# The port taps' lines start from a driver of their own beside the branch point, not from the
# branch net: 11 of the 16 lines start at one branch, the one nearest the west edge's pins, and on
# its net they made 15 loads (34 fF against 20 to 26 on the others) and held that branch's taps
# 30 to 40 ps behind the rest, which set the core insertion.
set port_taps {}
set port_drivers {}
set tap 0
foreach tap_sinks [split_sinks $port_sinks $core_port_taps] {
  lassign [centroid $tap_sinks] x y
  lassign [nearest_branch $x $y] branch_net branch_x branch_y
  if {![dict exists $port_drivers $branch_net]} {
    dict set port_drivers $branch_net [add_clock_buffer core_clock_port_driver_[dict size $port_drivers] \
      $clock_tap_cell $branch_x $branch_y $branch_net]
    lappend trunk_nets [dict get $port_drivers $branch_net]
  }
  set tap_net [clock_line core_clock_port_$tap $clock_tap_cell [dict get $port_drivers $branch_net] \
    $branch_x $branch_y $x $y]
  move_sinks $tap_sinks $tap_net
  lappend port_taps $tap_net
  incr tap
}

# macro clock taps
# The macros have four branches of their own from the root end of the trunk, and each macro's clock
# pin is reached by a line of its own from its branch, with a buffer beside the pin, so that each
# macro's lead is set alone. Hung on the register trees, their buffers and wires slowed those
# trees' own registers by up to 50 ps, and hung on the register branches they slowed the taps by
# about 20 ps. From the middle of the trunk, one stage later, the macros lagged the lead that their
# hold needs by up to 28 ps before any pad (final-38f).
set trunk_root [$block findNet core_clock_trunk_0]
set macro_taps {}
set tap 0
set branch 0
foreach branch_pins [split_sinks [lmap macro $macros {$macro findITerm $macro_clock_pin}] 4] {
  lassign [centroid $branch_pins] branch_x branch_y
  set branch_net [clock_line core_clock_macro_branch_$branch $clock_trunk_cell $trunk_root \
    $root_x $root_y $branch_x $branch_y]
  foreach pin $branch_pins {
    set box [$pin getBBox]
    set pin_x [ord::dbu_to_microns [$box xCenter]]
    set pin_y [ord::dbu_to_microns [$box yCenter]]
    set tap_net [clock_line core_clock_macro_$tap $clock_tap_cell $branch_net $branch_x $branch_y $pin_x $pin_y]
    $pin connect [add_clock_buffer [[$pin getInst] getName]_clock $clock_macro_cell $pin_x $pin_y $tap_net]
    lappend macro_taps $tap_net
    incr tap
  }
  incr branch
}

# lane clocks
# A spine buffer beside each root multiplexer drives the capture bank's trunk, a tap beside the
# fifo's clock gates and one for the other registers. One tap for the gates and the other registers
# together carried 65 fF and cost 40 ps, and the gates straight on the spine, with its long wire to
# them, clocked the fifo up to 30 ps later.
set gates {}
set capture_taps {}
set lane_register_taps {}
set lane_nets {}
foreach lane {0 1 2 3} {
  set root [dict get $roots rx_clk$lane]
  set sinks [loads_of $root]
  set capture [capture_registers $lane]
  lassign [location_of [driver_of $root]] x y
  set spine [add_clock_buffer rx_clk${lane}_spine $clock_trunk_cell [expr {$x + 1.0}] $y $root]

  # The four capture taps hang on one capture trunk beside the spine, whose pads delay the whole bank
  # alike: padded one tap at a time, in steps of 25 ps, the bank's taps spread over 21 ps.
  set capture_trunk [add_clock_buffer rx_clk${lane}_capture $clock_tap_cell [expr {$x + 2.0}] $y $spine]
  lappend capture_taps $capture_trunk
  set tap 0
  foreach tap_sinks [split_sinks $capture 4] {
    lassign [centroid $tap_sinks] x y
    set capture_net [add_clock_buffer rx_clk${lane}_capture_$tap $clock_tap_cell $x $y $capture_trunk]
    move_sinks $tap_sinks $capture_net
    incr tap
  }
  set registers {}
  set gate_pins {}
  foreach sink $sinks {
    if {[lsearch -exact $capture $sink] >= 0} {
      continue
    }
    set inst [$sink getInst]
    if {[$inst findITerm GCLK] ne "NULL" && [string match *u_entry_gate* [$inst getName]]} {
      lappend gates $inst
      lappend gate_pins $sink
    } else {
      lappend registers $sink
    }
  }
  # The fifo's clock gates are drawn together at the middle of the registers they clock, with their
  # tap beside them, since each entry's registers spread over the whole fifo. Left where placement
  # put them, they clocked the fifo up to 190 ps after the capture bank.
  set entry_pins {}
  foreach pin $gate_pins {
    lappend entry_pins {*}[loads_of [[[$pin getInst] findITerm GCLK] getNet]]
  }
  lassign [centroid $entry_pins] x y
  foreach pin $gate_pins {
    set gate [$pin getInst]
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
  }
  move_sinks $gate_pins [add_clock_buffer rx_clk${lane}_gates $clock_tap_cell $x $y $spine]
  lappend lane_nets $spine
  lassign [centroid $registers] x y
  set register_tap [add_clock_buffer rx_clk${lane}_fifo $clock_tap_cell $x $y $spine]
  move_sinks $registers $register_tap
  lappend lane_register_taps $register_tap
  puts "rx_clk$lane: [llength $capture] capture registers, [llength $registers] other registers"
}

# The core clock's lines, from the trunk to the taps, the lane spines and the nets from the fifo's
# gate drivers to their leaves are routed at twice the width and spacing, for half the resistance.
create_ndr -name clock_trunk -width {M4:M5 0.048 M6:M7 0.064} -spacing {M4:M5 0.048 M6:M7 0.064}

# gated branches
# Behind each fifo clock gate a driver feeds leaf buffers, each wired to an equal share of the
# entry's registers. Two levels keep the fifo's clock close to the capture bank's, which the tree
# builder's deeper trees did not. The gate alone, without the driver, gave its leaves 122 ps of slew.
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [loads_of $gated]
  lassign [location_of $gate] x y
  set driver [add_clock_buffer [$gated getName]_driver $clock_tap_cell $x $y $gated]
  lappend lane_nets $driver
  set leaf 0
  foreach leaf_sinks [split_sinks $sinks $lane_gated_leaves] {
    lassign [centroid $leaf_sinks] x y
    set leaf_net [add_clock_buffer [$gated getName]_leaf_$leaf $lane_leaf_cell $x $y $driver]
    move_sinks $leaf_sinks $leaf_net
    incr leaf
  }
}

foreach net [concat $trunk_nets $lane_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement

# tap trees
# The tree builder spends skew on timing unless it is bounded. Each lane's tap for its other
# registers gets a tree too: the lane reset synchronizers sit by their reset pins on the south
# edge, up to 200 um from the tap, and a bare wire gave them 178 ps of clock slew.
clock_tree_synthesis -clk_nets [lmap net [concat $core_taps $port_taps $lane_register_taps] {$net getName}] \
  -buf_list $clock_tree_cells -root_buf $clock_tap_cell -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none -max_skew $clock_tap_skew

# Arrivals are judged on global routes, which price the trunks well above the placement estimate.
proc update_estimates {} {
  detailed_placement
  global_route
  estimate_parasitics -global_routing
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_global_routing_layer_adjustment $signal_layers 0.25
update_estimates




# Delay buffers go ahead of the driver of each tap whose registers are clocked earlier than its
# target, in rounds so that each corrects the estimate of the one before. The targets are a
# dictionary from tap net to arrival. The core taps stay at or below their target, which is the
# latest of them and so sets the insertion delay. The taps in rounded, whose spread counts more
# than their delay, go to the nearest step. The taps in by_latest are judged by their latest
# register, the others by the middle of their registers.
proc tap_latest {net {edge late}} {
  return [tcl::mathfunc::max {*}[lmap sink [tree_sinks $net] {clock_arrival $sink $edge}]]
}

proc pad_taps {targets round {edge late} {rounded {}} {by_latest {}}} {
  dict for {net target} $targets {
    set arrival [expr {[lsearch -exact $by_latest $net] >= 0 ? [tap_latest $net $edge] : [tap_arrival $net $edge]}]
    set steps [expr {($target - $arrival) / [dict get $::clock_pad_delay $edge]}]
    set nearest [expr {$round > 1 && [lsearch -exact $rounded $net] >= 0}]
    set count [expr {int($nearest ? round($steps) : floor($steps))}]
    set driver [driver_of $net]
    set input [$driver findITerm A]
    lassign [location_of $driver] x y
    for {set pad 0} {$pad < $count} {incr pad} {
      set name [$net getName]_pad_${round}_$pad
      set padded [add_clock_buffer $name $::clock_pad_cell $x $y [$input getNet]]
      $input disconnect
      $input connect $padded
    }
  }
  update_estimates
}


proc same_target {nets target} {
  set targets {}
  foreach net $nets {
    dict set targets $net $target
  }
  return $targets
}

proc arrival_range {nets {edge late}} {
  set arrivals [lmap net $nets {tap_arrival $net $edge}]
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# tap balance
# The core taps are evened out to the latest of them, and the core port taps to the core taps' mean,
# from which the port budgets count. Set to the latest tap, the port registers lay up to 25 ps before
# that mean, which the input paths lost. The capture taps are set to lane_capture_latency, which
# brings the capture bank closer to the fifo behind its clock gates and keeps it inside the lane's
# insertion limit.
# The core taps are judged by their latest register, which sets the insertion delay. Judged by the
# middle of its registers, a tap whose own tree spreads widely would sit with its latest registers
# half its spread above the target.
foreach net [concat $core_taps $port_taps] {
  puts [format "tap %s: %.1f ps" [$net getName] [tap_arrival $net]]
}
puts "core taps: [arrival_range $core_taps]"
puts "core port taps: [arrival_range $port_taps]"
puts "capture taps: [arrival_range $capture_taps]"
foreach round {1 2} {
  set core_arrivals [lmap net $core_taps {tap_arrival $net}]
  set core_target [tcl::mathfunc::max {*}[lmap net [concat $core_taps $port_taps] {tap_latest $net}]]
  set port_target [expr {$round == 1 ? $core_target : [mean_of $core_arrivals]}]
  pad_taps [dict merge [same_target $core_taps $core_target] [same_target $port_taps $port_target] \
    [same_target $capture_taps $lane_capture_latency]] $round late [concat $capture_taps $port_taps] $core_taps
}
puts "core taps, balanced: [arrival_range $core_taps]"
puts [format "core taps' latest registers, balanced: %.1f to %.1f ps" [tcl::mathfunc::min {*}[lmap net $core_taps {tap_latest $net}]] \
  [tcl::mathfunc::max {*}[lmap net $core_taps {tap_latest $net}]]]
puts "core port taps, balanced: [arrival_range $port_taps]"
puts "capture taps, balanced: [arrival_range $capture_taps]"

# macro taps balance
# Each macro tap is set macro_clock_lead ahead of the earliest arrival at the registers that drive
# its macro's inputs, once the register taps are balanced, so that the lead gives the macro's hold
# on every input. The lead is set at the fast corner, where the macro's hold binds: its lines carry
# more wire than the register trees, so a lead set at the slow corner left the macros up to 47 ps
# behind their registers at the fast one.
proc input_register_arrival {macro {edge late}} {
  set block [ord::get_db_block]
  set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
  set arrivals {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set name [get_full_name [get_cells -quiet -of_objects $start]]
    set register [$block findInst [string map {\[ \\[ \] \\]} $name]]
    if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"} {
      lappend arrivals [clock_arrival [$register findITerm CLK] $edge]
    }
  }
  if {![llength $arrivals]} {
    error "no registers found before the inputs of [$macro getName]"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

proc macro_tap_target {net} {
  set macro [[lindex [tree_sinks $net] 0] getInst]
  return [expr {[input_register_arrival $macro early] - $::macro_clock_lead}]
}

puts "macro taps at the fast corner: [arrival_range $macro_taps early]"
foreach round {1 2 3} {
  set targets {}
  foreach net $macro_taps {
    dict set targets $net [macro_tap_target $net]
  }
  pad_taps $targets $round early $macro_taps
}

puts "macro taps at the fast corner, balanced: [arrival_range $macro_taps early]"

foreach edge {late early} {
  set leads {}
  foreach macro $macros {
    set arrival [clock_arrival [$macro findITerm $macro_clock_pin] $edge]
    lappend leads [expr {[input_register_arrival $macro $edge] - $arrival}]
  }
  puts [format "macro clock lead over the earliest input register, %s: %.1f to %.1f ps, mean %.1f ps" $edge [tcl::mathfunc::min {*}$leads] \
    [tcl::mathfunc::max {*}$leads] [mean_of $leads]]
}

proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}


# registers behind the register clock gates against the others, at the slow corner
proc gated_report {} {
  set gated {}
  set offsets {}
  set behind {}
  foreach gate $::register_gates {
    set sinks [loads_of [[$gate findITerm GCLK] getNet]]
    set arrivals [lmap sink $sinks {clock_arrival $sink}]
    lappend gated {*}$arrivals
    lappend offsets [expr {[mean_of $arrivals] - [clock_arrival [$gate findITerm CLK]]}]
    foreach sink $sinks {
      dict set behind [[$sink getInst] getName] 1
    }
  }
  set free {}
  dict for {pin arrival} [register_arrivals core_clk] {
    set name [string map {\[ \\[ \] \\]} [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    if {![dict exists $behind $name]} {
      lappend free $arrival
    }
  }
  puts [format "core registers without a register gate: %d, %.1f to %.1f ps, mean %.1f ps" [llength $free] \
    [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] [mean_of $free]]
  if {[llength $gated]} {
    puts [format "registers behind register gates: %d, %.1f to %.1f ps, mean %.1f ps; gate delay %.1f to %.1f ps" \
      [llength $gated] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] [mean_of $gated] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
gated_report

foreach lane {0 1 2 3} {
  set capture [lmap sink [capture_registers $lane] {clock_arrival $sink}]
  set all [dict values [register_arrivals rx_clk$lane]]
  puts [format "rx_clk%d: capture %.1f to %.1f ps, all registers %.1f to %.1f ps, mean %.1f ps" $lane \
    [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] [tcl::mathfunc::min {*}$all] \
    [tcl::mathfunc::max {*}$all] [mean_of $all]]
}

# timing repair
# The constraints are read again, since the port delays count from the mean arrival at the registers.
read_sdc $sdc_file
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
set reports $results/clock
file mkdir $reports
report_hold_ends $reports/hold_ends.rpt $hold_margin
unset_dont_use $hold_cells
repair_hold $hold_margin
set_dont_use $dont_use_cells
update_estimates
check_placement

report_clock_latency -digits 1 > $reports/latency.rpt
report_worst_slack -max > $reports/wns.rpt
report_worst_slack -min > $reports/hold.rpt
report_tns > $reports/tns.rpt
report_design_area > $reports/area.rpt
foreach file {wns hold tns area} {
  puts [string trim [read [open $reports/$file.rpt]]]
}

write_db $results/cts.odb
write_def $results/cts.def
