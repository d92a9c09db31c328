# The cost of a path search from each port (or each STEP-th port) of the routed design, in one
# OpenROAD session at the slow corner with the extracted parasitics, under the SDC in SDC. It
# mirrors the per-port searches of a constraint audit, so that the constraints' share of that
# audit's time can be measured: an input is searched with -from, an output with -to, one at a
# time, single-threaded. Writes one line a port to OUT: port, option, paths found, milliseconds.
# It stops on any SDC or search error.
source flow/settings.tcl
set_thread_count 1
read_platform slow
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(LAYOUT_SPEF)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : 1}]
set start [clock milliseconds]
report_checks -path_delay min_max > /dev/null
puts "first search of the whole design: [expr {[clock milliseconds] - $start}] ms"
set out [open $::env(OUT) w]
set count 0
set searched 0
set total 0.0
foreach port [get_ports *] {
  incr count
  if {$count % $step} continue
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set begun [clock microseconds]
  set paths [find_timing_paths -path_delay min_max $option $port]
  set spent [expr {([clock microseconds] - $begun) / 1000.0}]
  set total [expr {$total + $spent}]
  incr searched
  puts $out "[get_full_name $port]\t$option\t[llength $paths]\t[format %.1f $spent]"
}
close $out
puts "ports searched: $searched of $count, [format %.0f $total] ms in all"
