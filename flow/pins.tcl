# pin order
set pin_edges {}
set edge ""
foreach line [split [string trim [read [open flow/pin_order.txt]]] \n] {
  if {[regexp {^edge (\w+)$} $line -> edge]} {
    continue
  }
  dict lappend pin_edges $edge $line
}

proc interface_of {pin} {
  if {[regexp {^lane(\d)_(data|sideband)} $pin -> lane] || [regexp {^rx_clk(\d)$} $pin -> lane]} {
    return lane$lane
  }
  if {[string match lane*_credit* $pin]} {
    return credit
  }
  return [lindex [split $pin _] 0]
}

# South pins on the horizontal layers reach from the die edge over the layer's first two tracks,
# centred on the second, and sit on one of its vertical tracks, so that a via from above or below
# lands inside the die.
proc on_track {grid value} {
  set offset [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - $offset}]
  return [expr {$offset + $pitch * round(($value - $offset) / double($pitch))}]
}

proc place_pin_row {pins edge from to layers} {
  set block [ord::get_db_block]
  set pitch [expr {($to - $from) / [llength $pins]}]
  set die [$block getDieArea]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge eq "west"} {
      set location [list [ord::dbu_to_microns [$die xMin]] [expr {$to + $from - $along}]]
      place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    } else {
      set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
      set x [on_track [$tracks getGridX] [ord::microns_to_dbu $along]]
      set y [ord::dbu_to_microns [lindex [$tracks getGridY] 1]]
      place_pin -pin_name $pin -layer $layer -location [list [ord::dbu_to_microns $x] $y] \
        -pin_size [list 0.084 [expr {2 * $y}]]
    }
    incr index
  }
}

# west edge
# The return pins run along the array's west side, and the other interfaces share the edge north of it
# at one pitch, so each lane's pins lie beside its capture bank.
set interfaces {}
foreach pin [dict get $pin_edges west] {
  dict lappend interfaces [interface_of $pin] $pin
}
set return_pins [dict get $interfaces ret]
set north_count [expr {[llength [dict get $pin_edges west]] - [llength $return_pins]}]
set north_pitch [expr {($core_top - $array_top) / $north_count}]
set top $core_top
dict for {interface pins} $interfaces {
  if {$interface eq "ret"} {
    place_pin_row $pins west $core_bottom $array_top $pin_layers
    continue
  }
  set bottom [expr {$top - [llength $pins] * $north_pitch}]
  place_pin_row $pins west $bottom $top $pin_layers
  puts [format "pins %s: y %.2f to %.2f um" $interface $bottom $top]
  set top $bottom
}

# south edge
# Clock, resets and scan ports sit east of the array, where no macro is in their way.
place_pin_row [dict get $pin_edges south] south $array_right $core_right $pin_layers
