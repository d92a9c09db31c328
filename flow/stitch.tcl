source flow/settings.tcl

read_platform
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

# clock roots
# A root is the multiplexer that a clock port drives. A register's root is found by walking back
# through buffers and clock gates from its clock pin.
set root_of_net {}
foreach port $clock_ports {
  foreach iterm [[$block findNet $port] getITerms] {
    set mux [$iterm getInst]
    foreach pin [$mux getITerms] {
      if {[$pin isOutputSignal]} {
        dict set root_of_net [[$pin getNet] getName] $port
      }
    }
  }
}

proc root_of {net} {
  set name [$net getName]
  if {[dict exists $::root_of_net $name]} {
    return [dict get $::root_of_net $name]
  }
  set driver [driver_of $net]
  set root ""
  if {$driver ne ""} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
      set root [root_of [$clock_input getNet]]
    } elseif {[llength $inputs] == 1} {
      set root [root_of [[lindex $inputs 0] getNet]]
    }
  }
  dict set ::root_of_net $name $root
  return $root
}

# scan registers by root
# The reset synchronizers keep their asynchronous flops, which have no scan twin, so the scan flops
# alone are the chains.
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [root_of [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "no clock root found for [$inst getName]"
  }
  dict lappend registers $root $inst
}
dict for {root insts} $registers {
  puts "scan registers on $root: [llength $insts]"
}

# order by location and arrival
# The chains are stitched once the clock trees stand, and each root's registers are grouped by the
# leaf net at their clock pin, so that the registers of one leaf buffer follow one another: a chain
# link between two leaves crosses their difference in clock arrival, which the hold repair pays for
# with delay cells. Stitched before the trees, by the gate or root net alone, 11,109 of 26,185
# links crossed leaves and took 4,220 delay cells. Within a group the registers are walked in rows
# of strip_height, alternately east and west. From each group the chain goes on to the nearest
# group left, where a group under another tap or clock gate counts subtree_penalty um more, and a
# group clocked later than the one it leaves link_penalty um for every ps beyond link_tolerance. A
# link between subtrees carries their clocks' on-chip variation, and one into a later leaf needs
# delay cells for hold in shift: walked by place alone, 1,731 links crossed leaves and took 1,524
# cells. The roots follow one another, so a chain changes root at most where one root's registers
# end.
set strip_height 8.0
set link_tolerance 5.0
set link_penalty 2.0
set subtree_penalty 30.0
proc walk_key {x y} {
  set strip [expr {int($y / $::strip_height)}]
  set along [expr {$strip % 2 ? -$x : $x}]
  return [list $strip $along]
}
proc walk_order {keyed} {
  return [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
}

# the tap or clock gate above a leaf
proc subtree_of {net} {
  if {[regexp {^(core_clock_(tap|port)_[0-9_]+|rx_clk[0-3]_(capture|fifo)(_[0-9]+)?)$} [$net getName]]} {
    return [$net getName]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return [$net getName]
  }
  if {[$driver findITerm GCLK] ne "NULL"} {
    return [$driver getName]
  }
  if {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
    return [subtree_of [[$driver findITerm A] getNet]]
  }
  return [$net getName]
}

proc group_arrival {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $insts]}]
}

estimate_parasitics -placement
set order {}
foreach root $clock_ports {
  if {![dict exists $registers $root]} {
    continue
  }
  set groups {}
  foreach inst [dict get $registers $root] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set places {}
  dict for {clock insts} $groups {
    dict set places $clock [list {*}[centroid [lmap inst $insts {$inst findITerm CLK}]] [group_arrival $insts] \
      [subtree_of [[[lindex $insts 0] findITerm CLK] getNet]]]
  }

  # the walk starts at the group that the walk of place alone would take first
  set first [lindex [walk_order [lmap {clock place} $places {list {*}[walk_key {*}[lrange $place 0 1]] $clock}]] 0 2]
  set path [list $first]
  set left [dict remove $places $first]
  lassign [dict get $places $first] x y arrival subtree
  while {[dict size $left]} {
    set best ""
    dict for {clock place} $left {
      lassign $place next_x next_y next_arrival next_subtree
      set cost [expr {abs($next_x - $x) + abs($next_y - $y) + ($next_subtree ne $subtree ? $::subtree_penalty : 0.0) + \
        $::link_penalty * max(0.0, $next_arrival - $arrival - $::link_tolerance)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $clock
        set best_cost $cost
      }
    }
    lappend path $best
    lassign [dict get $left $best] x y arrival subtree
    set left [dict remove $left $best]
  }

  foreach clock $path {
    set keyed {}
    foreach inst [dict get $groups $clock] {
      lappend keyed [list {*}[walk_key {*}[location_of $inst]] $inst]
    }
    foreach item [walk_order $keyed] {
      lappend order [list [lindex $item 2] $root]
    }
  }
  puts "scan registers on $root: [dict size $groups] clock nets"
}

# cut into chains of equal length
set chain_count 16
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# No chain may end on the first stage of a synchronizer, whose scan output would then leave the
# block unsynchronized: such an end trades places with the nearest register before it.
proc first_stage {inst} {
  return [regexp {_sync\.stage1[\[$]} [$inst getName]]
}
set reordered {}
foreach members $chains {
  set end [expr {[llength $members] - 1}]
  set swap $end
  while {[first_stage [lindex $members $swap 0]]} {
    incr swap -1
  }
  if {$swap != $end} {
    set tail [lindex $members $end]
    lset members $end [lindex $members $swap]
    lset members $swap $tail
  }
  lappend reordered $members
}
set chains $reordered

# stitch
# SDFH has only QN, so every register inverts the shifted bit. A lockup latch, open while the
# launching clock is low, sits wherever a chain passes from one root to another. It is placed by the
# launching register, whose clock net it shares: placed by the next one, 150 um away, its clock
# wire gave it 151 ps of slew.
set lockup_master [$db findMaster $lockup_cell]
set port_buffer [$db findMaster $scan_buffer_cell]
set output_gate [$db findMaster $scan_gate_cell]
set scan_mode [[$block findBTerm scan_mode] getNet]
set chain_file [open $results/chains.txt w]
puts $chain_file "# chain position instance root (every register inverts; lockup latches do not)"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findNet "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm A] connect $scan_in
  [$buffer findITerm Y] connect $previous
  lassign [location_of [lindex $chains $chain 0 0]] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set previous_root ""
  set previous_clock ""
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latched
      lassign [location_of $previous_inst] x y
      $latch setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $latch setPlacementStatus PLACED
      puts $chain_file "$chain $position [$latch getName] $previous_root>$root"
      set previous $latched
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    puts $chain_file "$chain $position [$inst getName] $root"
    set previous [[$inst findITerm QN] getNet]
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_inst $inst
    incr position
  }

  # The scan output was tied low until now: its buffer is moved from the tie to the chain end, through
  # an AND with scan_mode, because the last register may have no reset and the port must stay low
  # in func mode.
  set scan_out [$block findNet "scan_out\[$chain\]"]
  set driver [driver_of $scan_out]
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set gate [odb::dbInst_create $block $output_gate "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_chain_${chain}_out"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated
  lassign [location_of $driver] x y
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $gate setPlacementStatus PLACED

  # The port's own buffer is kept from the repairs and is freed for the change.
  set old_net [[$driver findITerm A] getNet]
  $driver setDoNotTouch 0
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $gated
  $driver setDoNotTouch 1

  # what drove it only for this port, back to the tie cell, goes
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set cell [driver_of $old_net]
    odb::dbNet_destroy $old_net
    set old_net "NULL"
    if {$cell ne ""} {
      if {[$cell findITerm A] ne "NULL"} {
        set old_net [[$cell findITerm A] getNet]
      }
      odb::dbInst_destroy $cell
    }
  }
  puts "chain $chain: $position registers"
}
close $chain_file
puts "lockup latches: $lockups"

# legalize and buffer the new links
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $results/scan.odb
write_def $results/scan.def
