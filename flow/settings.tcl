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

# clock trees
# The platform prices clock wires at 51 ohm/um, and the trunks are routed on M5 at 19. Clock
# buffers are SLVT, since LVT ones left the core tree about 40 ps over its insertion limit.
set clock_wire_layer M5
set root_cell AO22x2_ASAP7_75t_SL
set clock_gate_cell ICGx5_ASAP7_75t_SL
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
set clock_tap_cell BUFx16f_ASAP7_75t_SL
set clock_repeater_spacing 150
set clock_tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 32
set clock_cluster_diameter 50
set clock_tap_skew 25
# about 44 port registers a tap, a power of two for split_sinks
set core_port_taps 16
set lane_capture_latency 138
set lane_gated_leaves 16
set lane_leaf_cell BUFx12_ASAP7_75t_SL
set clock_pad_cell BUFx4_ASAP7_75t_SL
set clock_pad_delay {late 25 early 13}
set clock_macro_cell BUFx12_ASAP7_75t_SL
set macro_clock_pin clk
# The lead is aimed 4 ps above the 20 ps of the specification, because the pads' rounding and the
# routed wires left it that much short (final-26: 18.0 ps at the tree, 16.1 ps routed, at FF).
set macro_clock_lead 24

# routing
# Each Vt has its own fill, since a row takes the implant of the cells beside the gap.
set fill_cells {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
set eco_fill_cells {FILLER_* FILLERxp5_*}

# timing repair, in ps
# The platform bars the HB delay cells, which hold repair needs before the macro inputs and on the
# scan links.
# On global routes hold reads worse than on the extracted design, so the stages before routing
# repair only ends that miss by more than 5 ps, and the ECO stages, which time the extracted
# design within 2.3 ps of the sign-off's hold and no better than its setup (correlation-2),
# repair the rest to 3 ps of hold and 2 ps of setup. Repaired to +5 ps on the estimate, a write
# data input of a rebuild macro that read 0.0 ps at the tree read +42.7 ps when routed
# (final-28).
set setup_margin 5
set hold_margin -5
set eco_setup_margin 2
set eco_hold_margin 3
set eco_design_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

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
  read_sdc $sdc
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
