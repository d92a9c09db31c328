set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)

# libraries
# Setup is judged at the slow corner. The macros have a typical view only, and the SDC derates it.
set lib_dir $platform/lib/NLDM
set liberty_files {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macro_masters {fakeram_256x64 fakeram7_64x28}
foreach macro $macro_masters {
  lappend liberty_files $lib_dir/$macro.lib
}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform/lef/$macro.lef
}

set sdc_file constraints/cre_func.sdc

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

# pins
set pin_layers {M4 M6}

# power grid
set rail_width 0.018
set rail_pitch 0.54

# placement
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL* *_ASAP7_75t_R}
set signal_layers M2-M7
set clock_layers M4-M7

proc read_platform {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  # the platform leaves the supply-only layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
}
