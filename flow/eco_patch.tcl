source flow/settings.tcl
source flow/write_final.tcl
source flow/eco_hold.tcl

# functional ECO on the released routed database
# The patch from scripts/eco_patch adds the new registers and the gates of the changed cones, and
# removes the gates that drive nothing afterwards. The new cells are placed beside the cells they
# connect to with every start cell held in place, put on the core tree's nearest leaves and the
# scan enable's nearest leaves, and stitched into the scan chain of the nearest core register.
read_platform {slow fast}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]
set reports $results/final
file mkdir $reports

# the start's cells, which later repairs may resize but never move otherwise
set start_cells [open $results/start_cells.txt w]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    puts $start_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $start_cells

remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
puts "patch: [llength $eco_new_instances] cells added, [llength $eco_removed] removed, [llength $eco_rewired] registers rewired"

# placement by connection
# Each new cell starts at the mean place of the placed cells on its nets, leaving out the clock,
# scan enable and other nets of more than 40 pins, and a new register at that of its D input's
# cells, since its output has the whole cycle. Cells that connect only to new cells take their
# place from them over a few passes.
proc connected_places {inst placed} {
  set points {}
  set register [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {$register && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lappend points [dict get $placed [$neighbour getName]]
      }
    }
  }
  return $points
}

set placed {}
set new_names {}
foreach inst $eco_new_instances {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set die [$block getCoreArea]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $eco_new_instances {
    set points [connected_places $inst $placed]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
  }
}
foreach inst $eco_new_instances {
  if {![$inst isPlaced]} {
    error "patch: no place found for [$inst getName]"
  }
}

set start [read_start_cells $results/start_cells.txt]
eco_placement $start

proc leaf_drivers {pin_name pattern} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || ![string match $pattern [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
      dict set drivers [$net getName] [list $net [location_of $driver]]
    }
  }
  return [dict values $drivers]
}

proc nearest_net {inst candidates {taken {}} {limit 0}} {
  set location [location_of $inst]
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate net point
    if {$limit && [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $limit} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - [lindex $location 0]) + abs([lindex $point 1] - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# taps on buffer trees
# A new cell that reads a net of a buffer or inverter tree, such as the core reset's, is moved to
# the net of that tree with the same polarity whose driver is nearest, taking at most
# eco_tap_loads new loads a net, so that the tree's root and its timing are left as they were.
set eco_tap_loads 4
set tap_taken {}
set moved_taps 0
foreach inst $eco_new_instances {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $eco_tree [$net getName]]} {
      continue
    }
    set candidates {}
    foreach member [dict get $eco_tree [$net getName]] {
      set member_net [$block findNet $member]
      set driver [driver_of $member_net]
      if {$driver ne ""} {
        lappend candidates [list $member_net [location_of $driver]]
      }
    }
    set best [nearest_net $inst $candidates $tap_taken $eco_tap_loads]
    if {$best ne "" && $best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_taps
    }
    if {$best ne ""} {
      dict incr tap_taken [$best getName]
    }
  }
}
puts "tree taps moved: $moved_taps"

# clock and scan enable by place
# A new register takes the nearest core tree leaf, among the leaves that drive ungated core
# registers, that has taken fewer than eco_leaf_sinks new registers, so that no leaf's slew or
# arrival moves by much. The scan enable's leaves take up to eco_enable_sinks each.
set eco_leaf_sinks 3
set eco_enable_sinks 8
set clock_leaves [leaf_drivers CLK clknet_leaf_*_core_clock_tap_*]
set enable_leaves [leaf_drivers SE scan_enable_*]
puts "core clock leaves: [llength $clock_leaves], scan enable leaves: [llength $enable_leaves]"
set clock_report [open $reports/eco_clock.txt w]
set leaf_taken {}
foreach item $eco_clock_pins {
  lassign $item name pin
  set inst [$block findInst $name]
  set net [nearest_net $inst $clock_leaves $leaf_taken $eco_leaf_sinks]
  dict incr leaf_taken [$net getName]
  [$inst findITerm $pin] connect $net
  puts $clock_report "$name [$net getName]"
}
close $clock_report
set enable_taken {}
foreach item $eco_scan_enable_pins {
  lassign $item name pin
  set inst [$block findInst $name]
  set net [nearest_net $inst $enable_leaves $enable_taken $eco_enable_sinks]
  dict incr enable_taken [$net getName]
  [$inst findITerm $pin] connect $net
}

# scan stitching
# Each new flop goes into a chain just ahead of the nearest core register whose chain neighbour
# before it is on the core root as well, so no lockup latch is needed: the flop takes over that
# register's scan input and feeds it. The chain record is written again with the flop in place.
set chain_lines {}
set chain_position {}
set chain_file [open $::env(ECO_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lappend chain_lines $line
}
close $chain_file
set previous_root ""
set previous_chain ""
set candidates {}
foreach line $chain_lines {
  lassign $line chain position name root
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && $root eq "core_clk" \
        && $previous_root eq "core_clk" && $previous_chain eq $chain} {
    lappend candidates [list $name [location_of $inst]]
  }
  set previous_root $root
  set previous_chain $chain
}
set taken {}
set inserted {}
foreach name $eco_scan_flops {
  set flop [$block findInst $name]
  set location [location_of $flop]
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate successor point
    if {[dict exists $taken $successor]} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - [lindex $location 0]) + abs([lindex $point 1] - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best $successor
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no chain place for $name"
  }
  dict set taken $best 1
  set successor_input [[$block findInst $best] findITerm SI]
  set scan_net [$successor_input getNet]
  $successor_input disconnect
  [$flop findITerm SI] connect $scan_net
  $successor_input connect [[$flop findITerm QN] getNet]
  dict set inserted $best $name
}
set chain_out [open $results/chains.txt w]
puts $chain_out "# chain position instance root (every register inverts; lockup latches do not)"
set chain ""
set position 0
foreach line $chain_lines {
  lassign $line line_chain line_position name root
  if {$line_chain ne $chain} {
    set chain $line_chain
    set position 0
  }
  if {[dict exists $inserted $name]} {
    puts $chain_out "$chain $position [dict get $inserted $name] core_clk"
    incr position
  }
  puts $chain_out "$chain $position $name $root"
  incr position
}
close $chain_out
puts "scan flops stitched: [dict size $inserted]"

# routing of the touched nets
global_route -end_incremental
detailed_route -output_drc $reports/drc_patch.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $eco_fill_cells
global_connect
check_placement
write_db $results/patch.odb
write_def $results/patch.def
