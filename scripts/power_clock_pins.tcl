# The registers' clock-pin share of their power, on the sign-off's own workload. One OpenROAD
# session at TT reads the routed DEF, its extracted parasitics, the mode's port loads and the
# activity that the sign-off's power check annotates (ACTIVITY, its activity/activity.tcl), with
# the macros' Liberty in run-time copies whose clocked arcs are combinational, as the sign-off
# reads them. It writes the total power, which must agree with the sign-off's before the split
# is used, then the registers' power as annotated, and again with every register data, scan and
# output pin at no activity, which leaves what the clock pin costs. Output: lines of
# "NAME value_mW" in OUT.
source flow/settings.tcl
set_thread_count 4
foreach lef $lef_files { read_lef $lef }
set copies $::env(RESULTS)/macro_libs
file mkdir $copies
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}
foreach macro $macro_masters {
  set channel [open $lib_dir/$macro.lib]
  set text [read $channel]
  close $channel
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
  set channel [open $copies/$macro.lib w]
  puts $channel $text
  close $channel
  read_liberty $copies/$macro.lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)
set_load -pin_load 0.005 [all_outputs]
namespace eval ::so {}
source $::env(ACTIVITY)

proc group_power {instances} {
  set total 0.0
  foreach inst $instances {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return [expr {$total * 1e3}]
}

set registers {}
set macros {}
set all {}
foreach inst [sta::network_leaf_instances] {
  lappend all $inst
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  if {[string match fakeram* [get_name $cell]]} { lappend macros $inst; continue }
  if {[$cell is_leaf] && [llength [get_lib_pins -quiet [get_name [$cell liberty_library]]/[get_name $cell]/CLK]]
      && ![string match ICG* [get_name $cell]]} {
    lappend registers $inst
  }
}
if {[llength $registers] < 1000} { error "only [llength $registers] registers found" }
set out [open $::env(OUT) w]
puts $out "registers [llength $registers]"
puts $out "total_mW [format %.3f [group_power $all]]"
puts $out "macros_liberty_mW [format %.3f [group_power $macros]]"
puts $out "registers_mW [format %.3f [group_power $registers]]"
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    if {[get_property $pin direction] eq "output" || [lindex [split [get_name $pin] /] end] in {D SE SI}} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
puts $out "registers_clock_pins_mW [format %.3f [group_power $registers]]"
close $out
puts [read [open $::env(OUT)]]
