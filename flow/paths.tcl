# On its own, the script times the routed design in PATHS_MODE (func or shift), with the extracted
# parasitics at both corners; sourced at the end of the final stage, it takes func as loaded there.
if {[ord::get_db_block] eq "NULL"} {
  source flow/settings.tcl
  set paths_mode $::env(PATHS_MODE)
  read_platform {slow fast}
  read_def $::env(LAYOUT_DEF)
  set ::clock_tree_built 1
  read_constraints [dict get [list func $sdc_file shift $shift_sdc_file] $paths_mode]
  set_wire_values
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
  }
} else {
  set paths_mode func
}

# worst ten ends a check and corner
proc worst_paths {kind corner} {
  set rows {}
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack] {
    # ends under set_max_delay or set_min_delay alone have no clock
    set clock [get_property $path endpoint_clock]
    lappend rows [list [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [expr {$clock eq "" ? "none" : [get_name $clock]}] \
      [format %.1f [get_property $path slack]]]
  }
  return [lrange $rows 0 9]
}

proc table_line {widths fields} {
  return [format "%-*s  %-*s  %-*s  %*s" {*}[concat {*}[lmap width $widths field $fields {list $width $field}]]]
}

set reports $results/final
file mkdir $reports
set channel [open $reports/paths_$paths_mode.rpt w]
puts $channel "mode $paths_mode, slack in ps"
foreach {kind corner} {max slow min slow min fast} {
  set header {startpoint endpoint clock slack}
  set rows [worst_paths $kind $corner]
  set widths [lmap field $header {string length $field}]
  foreach row $rows {
    set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
  }
  puts $channel "\n[dict get {max setup min hold} $kind], $corner corner"
  puts $channel [table_line $widths $header]
  foreach row $rows {
    puts $channel [table_line $widths $row]
  }
}
close $channel
puts [string trim [read [open $reports/paths_$paths_mode.rpt]]]
