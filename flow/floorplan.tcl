source flow/settings.tcl

read_platform
read_verilog $::env(NETLIST)
link_design cre
read_sdc $sdc_file
set_wire_values

# core size
# Flops are counted at the size of their scan twin, since they are swapped right after the floorplan.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The core is the frozen outline's (core_width and core_height in the settings); the cell area
# gives the utilization that it starts at.
puts [format "core size: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.0f um2), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

source flow/scan.tcl
source flow/macros.tcl
source flow/pins.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
