# start cells held in place
# During an ECO's legalisation every cell of the start layout keeps its place unless a repair has
# resized it, so that only new and resized cells move. A cell that one repair resized and a later
# one sized back goes back to its start place, and the legaliser moves the new cells out of it.
proc read_start_cells {file} {
  set start {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set start [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $start
}

proc hold_start_cells {start} {
  set held {}
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $start $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  puts "start cells held: [llength $held], put back in their start place: $restored"
  return $held
}

proc release_start_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc eco_placement {start} {
  set held [hold_start_cells $start]
  detailed_placement
  release_start_cells $held
}
