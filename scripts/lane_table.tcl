set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LANE_TABLE_CORNER)
set out [open $::env(LANE_TABLE_OUT) w]
fconfigure $out -buffering line

# libraries of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x64 fakeram7_64x28}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# the kit has two fast SIMPLE RVT files, and the older one has the date of the slow set
set corner_name [string toupper $corner]
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(LANE_TABLE_DEF)

set ::clock_tree_built 1
read_sdc constraints/cre_func.sdc

# parasitics
set parasitics $::env(LANE_TABLE_PARASITICS)
if {$parasitics eq "spef"} {
  read_spef $::env(LANE_TABLE_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

proc arrivals {pin} {
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
}

proc lane_slack {pins delay} {
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# arrivals at pins need a timed design
report_worst_slack -max

# capture banks
# pin queries retime the design and free the path objects, so the pins are collected first
foreach lane {0 1 2 3} {
  set inputs [get_ports [list lane${lane}_data[*] lane${lane}_sideband[*]]]
  set pairs {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pairs [list [get_property $path startpoint] [get_property $path endpoint]]
  }
  set capture_pins {}
  foreach pair $pairs {
    lassign $pair start end
    if {[get_property $end direction] ne "input"} {
      continue
    }
    set flop [get_cells -of_objects $end]
    set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    lassign [arrivals $start] start_late_rise start_late_fall start_early_rise start_early_fall
    set start_late [expr {max($start_late_rise, $start_late_fall)}]
    set start_early [expr {min($start_early_rise, $start_early_fall)}]
    lassign [arrivals $end] late_rise late_fall early_rise early_fall
    puts $out [join [list capture $lane [get_full_name $start] [get_full_name $end] \
      [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] \
      [expr {$late_rise - $start_late}] [expr {$late_fall - $start_late}] \
      [expr {$early_rise - $start_early}] [expr {$early_fall - $start_early}]] "\t"]
    lappend capture_pins $end
  }
  if {[llength $capture_pins]} {
    puts $out [join [list margin $lane [lane_slack $capture_pins max] [lane_slack $capture_pins min]] "\t"]
  }
}

# core clock registers
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[lsearch -exact $macros $master] >= 0} {
    continue
  }
  puts $out [join [list core [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
}

# credit pins
foreach lane {0 1 2 3} {
  foreach port [get_ports lane${lane}_credit[*]] {
    puts $out [join [list credit $lane [get_full_name $port] {*}[arrivals [sta::get_port_pin $port]]] "\t"]
  }
}

close $out
