# start cells held in place
# During an ECO's legalisation every cell of the start layout keeps its place unless a repair has
# resized it, so that only new and resized cells move.
proc read_start_cells {file} {
  set start {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set start [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $start
}

proc hold_start_cells {start} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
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
