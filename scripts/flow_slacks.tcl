source flow/settings.tcl
set_thread_count $::env(FLOW_SLACKS_THREADS)

set mode $::env(FLOW_SLACKS_MODE)
set layout $::env(FLOW_SLACKS_LAYOUT)
set out $::env(FLOW_SLACKS_OUT)
set path_count $::env(FLOW_SLACKS_PATHS)
# both corners at once unless FLOW_SLACKS_CORNERS names one
set corners [expr {[info exists ::env(FLOW_SLACKS_CORNERS)] ? $::env(FLOW_SLACKS_CORNERS) : {slow fast}}]

# the routed layout as the final stage leaves it
read_platform $corners
read_db $layout/final.odb
set ::clock_tree_built 1
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::layout/final.spef
  }
}

# The final stage reads the SDC before the parasitics, so the SDC picks the reference register of
# the core interfaces without them. FLOW_SLACKS_SPEF_FIRST=1 reads the parasitics first, as the
# sign-off's session does.
set spef_first [expr {[info exists ::env(FLOW_SLACKS_SPEF_FIRST)] && $::env(FLOW_SLACKS_SPEF_FIRST)}]
if {$spef_first} {
  read_parasitics
}
read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
set_wire_values
if {!$spef_first} {
  read_parasitics
}

# worst ends a check and corner
# A pin can end paths of several groups, so each end keeps its worst slack. Each group gives its
# own worst ends, which holds every end of the worst count over all groups.
proc worst_ends {kind corner count} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
  }
  return [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]]
}

# one file a check and corner, renamed into place once whole
file mkdir $out
foreach {kind corner} {max slow min slow min fast} {
  if {$corner ni $corners} {
    continue
  }
  set file $out/${mode}_[dict get {max setup min hold} $kind]_$corner.tsv
  set channel [open $file.partial w]
  set ends [worst_ends $kind $corner $path_count]
  foreach {end slack} $ends {
    puts $channel [format "%s\t%.3f" $end $slack]
  }
  close $channel
  file rename -force $file.partial $file
  puts "$mode [dict get {max setup min hold} $kind] $corner: [expr {[llength $ends] / 2}] ends, worst [format %.3f [lindex $ends 1]] ps"
}
