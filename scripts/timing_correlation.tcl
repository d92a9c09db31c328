# inputs from the environment
set lef_files $::env(CORRELATION_LEFS)
set layout $::env(CORRELATION_DEF)
set liberty_files $::env(CORRELATION_LIBERTY)
set sdc_file $::env(CORRELATION_SDC)
set parasitics $::env(CORRELATION_SPEFS)
set facts_file $::env(CORRELATION_OUT)
set path_count $::env(CORRELATION_PATHS)
set net_count $::env(CORRELATION_NETS)
set extra_nets $::env(CORRELATION_WATCH)
set extra_cells $::env(CORRELATION_WATCH_CELLS)
set flow_ends $::env(CORRELATION_FLOW_ENDS)

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# design
suppress_message STA 1212
foreach lib $liberty_files {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $layout

# constraints
# The mode SDC picks the reference register of the core interfaces from clock arrivals, so the first
# parasitics are read ahead of it, and they stay the reference for every later set.
lassign $parasitics reference_label reference_spef
read_spef $reference_spef
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set facts [open $facts_file w]
proc emit {args} {
  puts $::facts [join $args \t]
}
proc full_name {object} {
  return [sta::get_full_name $object]
}
# the timer's own calls answer in seconds
proc picoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# endpoints and nets, chosen once on the reference parasitics
# Each side's worst endpoints over all path groups, one end a pin, since a pin can end paths of
# several groups.
proc worst_ends {side count} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $side -group_path_count [expr {$count * 5}] \
      -endpoint_path_count 1 -sort_by_slack] {
    set pin [$end pin]
    set slack [$end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  set ordered [lsort -real -stride 2 -index 1 $slacks]
  return [lmap {pin slack} [lrange $ordered 0 [expr {2 * $count - 1}]] { set pin }]
}

# half the perimeter of the box around the net's pins, in um
proc net_span {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set box [lindex $boxes 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  foreach box $boxes {
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  return [expr {double($right - $left + $top - $bottom) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc longest_nets {count} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend lengths [$net getName] [net_span $net]
  }
  set ordered [lsort -real -decreasing -stride 2 -index 1 $lengths]
  return [lmap {name length} [lrange $ordered 0 [expr {2 * $count - 1}]] { set name }]
}

# Per net: the worst slew at a driver and at a load, and the largest driver-to-load wire delay over
# rise and fall and both analysis points.
proc net_facts {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    fail "no net $name in the timer"
  }
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { lappend drivers $pin } else { lappend loads $pin }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set pin [[sta::top_instance] find_pin [get_full_name $port]]
    if {[get_property $port direction] eq "input"} { lappend drivers $pin } else { lappend loads $pin }
  }
  set driver_slew 0
  foreach pin $drivers {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} { set driver_slew [expr {max($driver_slew, [$vertex slew $edge max])}] }
    }
  }
  set load_slew 0
  set wire_delay 0
  foreach pin $loads {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} { set load_slew [expr {max($load_slew, [$vertex slew $edge max])}] }
      set arcs [$vertex in_edge_iterator]
      while {[$arcs has_next]} {
        set arc_set [$arcs next]
        if {[$arc_set role] ne "wire"} continue
        foreach arc [$arc_set timing_arcs] {
          set wire_delay [expr {max($wire_delay, [tcl::mathfunc::max {*}[$arc_set arc_delays $arc]])}]
        }
      }
      $arcs finish
    }
  }
  set db_net [[ord::get_db_block] findNet $name]
  return [list [format %.2f [net_span $db_net]] [llength $loads] [picoseconds $driver_slew] \
    [picoseconds $load_slew] [picoseconds $wire_delay]]
}

set chosen_ends [dict create max [worst_ends max $path_count] min [worst_ends min $path_count]]
set chosen_nets [longest_nets $net_count]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $extra_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend extra_nets [[$iterm getNet] getName]
    }
  }
}
foreach name $extra_nets {
  if {[get_nets -quiet $name] eq ""} {
    fail "no net $name"
  }
  if {$name ni $chosen_nets} {
    lappend chosen_nets $name
  }
}
# the flow timer's worst ends, timed beside the session's own
foreach {side file} $flow_ends {
  set channel [open $file]
  foreach line [split [string trimright [read $channel] \n] \n] {
    set name [lindex [split $line \t] 0]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no end $name of $file"
    }
    if {$pin ni [dict get $chosen_ends $side]} {
      dict lappend chosen_ends $side $pin
    }
  }
  close $channel
}
puts "endpoints chosen on $reference_label: [llength [dict get $chosen_ends max]] setup, [llength [dict get $chosen_ends min]] hold"

# each set of parasitics in turn
foreach {label spef} $parasitics {
  if {$label ne $reference_label} {
    read_spef $spef
  }
  foreach side {max min} {
    set worst [picoseconds [sta::worst_slack_cmd $side]]
    emit worst $label $side $worst
    puts "$label worst $side slack $worst ps"
    foreach pin [dict get $chosen_ends $side] {
      emit slack $label $side [full_name $pin] [format %.3f [get_property $pin slack_$side]]
    }
  }
  foreach name $chosen_nets {
    emit net $label $name {*}[net_facts $name]
  }
  report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1 > [file rootname $facts_file]_$label.rpt
  report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1 >> [file rootname $facts_file]_$label.rpt
}
emit end
close $facts
