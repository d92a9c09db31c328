set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)

# libraries
# Setup is judged at the slow corner and hold at both. The macros have a typical view only, which
# serves both corners, and the SDC derates it.
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_64x28}
foreach {corner process} {slow SS fast FF} {
  dict set liberty_files $corner {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      dict lappend liberty_files $corner {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  foreach macro $macro_masters {
    dict lappend liberty_files $corner $lib_dir/$macro.lib
  }
}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform/lef/$macro.lef
}

set sdc_file constraints/cre_func.sdc
set shift_sdc_file constraints/cre_shift.sdc

# floorplan
set core_utilization 0.62
set core_aspect 1.2
# The outline frozen with the RTL (final-20): the core that 62% utilization and the aspect above
# gave the frozen RTL's synthesis, in um. Release 1.1's netlist, with clock gates, is 3% smaller
# in cell area, and the outline stays.
set core_width 242.136
set core_height 290.52
set core_margin 2.16
set site asap7sc7p5t

# macro arrays
# A quad is one 64-bit slice: four 256x64 macros whose pin edges face one channel, so that a slice's
# group select and its registers sit between the macros they serve.
set west_band 10.0
set quad_channel 12.0
set macro_halo 2.0
# Macros are moved onto the M4 tracks as they are placed, by up to one pitch, so stacked ones need a gap.
set macro_gap 0.54
set descriptor_pitch 10.8

# pins
set pin_layers {M4 M6}

# power grid
set rail_width 0.018
set rail_pitch 0.54

# placement
set place_density 0.70
set capture_band 8.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL* *_ASAP7_75t_R}
set signal_layers M2-M7
set clock_layers M4-M7

# scan
# Chains take the roots in this order, so each changes root at most where one root's registers end.
set clock_ports {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_buffer_cell BUFx2_ASAP7_75t_L
set scan_gate_cell AND2x2_ASAP7_75t_L
# the scan enable's tree: pins a leaf buffer, inputs a buffer above it
set scan_enable_cell BUFx12f_ASAP7_75t_L
set scan_enable_leaf_size 48
set scan_enable_branch_size 16

# clock trees
# The platform prices clock wires at 51 ohm/um, and the trunks are routed on M5 at 19. Clock
# buffers are SLVT, since LVT ones left the core tree about 40 ps over its insertion limit.
set clock_wire_layer M5
set root_cell AO22x2_ASAP7_75t_SL
set select_driver_cell BUFx4_ASAP7_75t_SL
set select_inverter_cell INVx3_ASAP7_75t_SL
set clock_gate_cell ICGx5_ASAP7_75t_SL
# The register clock gates: each drives up to 16 registers without a tree, and the tap trees wait
# for the slowest of them. ICGx6p67DC takes 25 ps to 16 registers at SS against 34 for ICGx5, for
# 6.4 fF at its clock pin against 2.4 fF.
set register_gate_cell ICGx6p67DC_ASAP7_75t_SL
# widest spread, x plus y, of the registers behind one register clock gate, in um
set register_gate_span 40
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
set clock_tap_cell BUFx16f_ASAP7_75t_SL
set clock_repeater_spacing 150
set clock_tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 32
set clock_cluster_diameter 50
set clock_tap_skew 25
# Taps of the core registers on each of the four branches, a power of two for split_sinks.
set core_branch_taps 4
set core_gate_tap_gates 0
# about 44 port registers a tap, a power of two for split_sinks
set core_port_taps 16
set lane_capture_latency 138
set lane_gated_leaves 16
set lane_leaf_cell BUFx12_ASAP7_75t_SL
set clock_pad_cell BUFx4_ASAP7_75t_SL
set clock_pad_delay {late 25 early 13}
set clock_macro_cell BUFx12_ASAP7_75t_SL
set macro_clock_pin clk
# The macros need 55 ps of hold with their derate, and 8 ps of uncertainty, against about 20 ps of
# clock-to-output and wire from their earliest register at FF, so a lead of about 44 ps gives their
# hold without delay cells. The macro inputs' setup had over 100 ps to spare at SS (final-37).
set macro_clock_lead 44

# routing
# Each Vt has its own fill, since a row takes the implant of the cells beside the gap.
set fill_cells {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
set eco_fill_cells {FILLER_* FILLERxp5_*}

# timing repair, in ps
# The platform bars the HB delay cells, which hold repair needs before the macro inputs and on the
# scan links.
# Before routing, hold reads far worse on global routes than on the extracted design: lane inputs
# that read -21 to -33 ps in shift at the shift stage read about -1.5 ps routed without their pads,
# and a rebuild macro input read 0.0 ps at the tree and +42.7 ps routed (final-28). So the stages
# before routing repair only ends that miss by more than 30 ps, which halved the lane inputs' pads
# (final-38d), and the ECO stages repair the rest on extracted wires.
# Their margins come from the flow-to-sign-off gap on one extracted layout (final-38c): the sign-off
# read hold 0.6 ps above the flow in func at FF (2.3 ps below it in correlation-2) and setup
# 0.05 ps above it. In shift, the func ECO that follows took 3.6 ps of hold back at a request input,
# whose setup it repairs, so those inputs are asked shift_input_hold_margin more in shift.
set setup_margin 5
set hold_margin -30
set eco_setup_margin 2
set eco_hold_margin 3
set shift_eco_hold_margin 3
set shift_final_hold_margin 2
# extra hold asked in shift of the core's inputs and of the scan inputs, in ps (read_constraints)
set shift_input_hold_margin 4
set scan_input_hold_margin 40
set eco_design_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Every stage repairs hold through this procedure, which the router's hooks may replace.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc read_platform {{corners slow}} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [location_of [$sink getInst]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Sinks are split by place into parts of as equal a count as may be: halved at the median of the
# longer side of their bounding box, in proportion to the parts on each side.
proc partition_sinks {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [location_of [$sink getInst]] x y
    lappend keyed [list $x $y $sink]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap item [lsort -real -index $axis $keyed] {lindex $item 2}]
  set first_parts [expr {$parts / 2}]
  set count [expr {int(ceil(double([llength $sorted]) * $first_parts / $parts))}]
  return [concat [partition_sinks [lrange $sorted 0 $count-1] $first_parts] \
            [partition_sinks [lrange $sorted $count end] [expr {$parts - $first_parts}]]]
}

# clock arrivals, once the clocks are propagated
# The late arrival is the slow corner's and the early one the fast corner's.
proc clock_arrival {iterm {edge late}} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin [expr {$edge eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A tap is judged by the middle of its registers' arrivals, so that its own spread sits evenly
# about the target.
proc tap_arrival {net {edge late}} {
  set arrivals [lsort -real [lmap sink [tree_sinks $net] {clock_arrival $sink $edge}]]
  return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A lane's capture registers are those whose D input its data and sideband ports reach through at
# most three cells.
proc capture_registers {lane} {
  set block [ord::get_db_block]
  set found {}
  foreach port [$block getBTerms] {
    if {![regexp "^lane${lane}_(data|sideband)\\\[" [$port getName]]} {
      continue
    }
    set nets [list [$port getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [loads_of $net] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[$inst findITerm CLK] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict set found [$inst getName] [$inst findITerm CLK]
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $found]
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  # the platform leaves the supply-only layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
}

# extraction
# The routed design is extracted by OpenROAD from its DEF, as the sign-off extracts it. The place
# and route tool's own extraction of the same rules read 8.2% more capacitance and 31% less
# coupling (correlation-1), so the flow read setup 7 ps worse and hold up to 3.8 ps better than the
# sign-off. The cuts take the platform's via values in ohms (V9, which it leaves out, takes V8's).
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# The timer passes no rising edge through a clock gate whose test enable is held at 1, so with
# scan_en held at its port, as the shift constraints hold it, the registers behind the clock gates
# go untimed in shift, and the sign-off times them: on final-31 a scan input into a register behind
# a gate missed hold at the sign-off by 2 ps, which no stage of the flow had seen. The flow holds
# scan_en at the scan flops' SE pins instead and leaves the gates' test enables free.
#
# The func ECO comes after the shift ECO, so that it can mend setup behind the shift ECO's delay
# cells, but it does not time shift. It mends slew on the scan inputs' long nets, which func does
# not time for hold, and a buffer that it put on scan_in[15] took about 12 ps of that path's hold
# in shift (final-31 and final-32: -2.0 ps at the sign-off). A last shift pass after it (final-33,
# final-34) moved func paths by up to 4 ps and failed func setup, so instead the flow asks
# scan_input_hold_margin more of hold of the scan inputs in shift than the constraints do, which
# costs delay cells on their 16 paths alone. At 20 ps the same path read +5.4 ps at the sign-off
# (final-35), under release 1.0's +7.3 ps.
proc read_constraints {sdc {input_margins 1}} {
  read_sdc $sdc
  if {$sdc eq $::shift_sdc_file} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  }
  if {$sdc eq $::shift_sdc_file && $input_margins} {
    set_input_delay {*}$::scan_outside -min [expr {-$::shift_input_hold_margin}] \
      [get_ports -filter "direction == input" {req_* cmd_* ret_*}]
    set_input_delay {*}$::scan_outside -min [expr {-$::scan_input_hold_margin}] [get_ports scan_in*]
  }
}

proc extract_wires {def spef sdc {corners {slow fast}}} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_splash flow/extract.tcl >& [file rootname $spef]_extract.log
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the register nearest the clock's mean arrival, which is chosen as the
  # constraints are read, so they are read again on the new parasitics. Read before them, the
  # reference lay 11 ps from the sign-off's and hid a hold miss at a core input (correlation-2).
  read_constraints $sdc
}

# hold ends under a margin, written before a repair so that the cells it adds can be traced to the
# slack that called for them
proc report_hold_ends {file margin} {
  set channel [open $file w]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    puts $channel [format "%s %s %.1f" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $channel
}
