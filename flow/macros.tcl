proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set match [regexp -inline $pattern [$inst getName]]
    if {[[$inst getMaster] isBlock] && $match ne ""} {
      dict set found [join [lrange $match 1 end] ,] $inst
    }
  }
  return $found
}

# A quad's west macros face east and its east macros face west, and the lower ones are flipped, so the
# read ports of all four meet in the middle of the channel.
proc place_quad {west_top west_bottom east_top east_bottom x y} {
  set width [ord::dbu_to_microns [[$west_top getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$west_top getMaster] getHeight]]
  set east [expr {$x + $width + $::quad_channel}]
  set top [expr {$y + $height + $::macro_gap}]
  place_macro -macro_name [$west_top getName] -location [list $x $top] -orientation MY
  place_macro -macro_name [$west_bottom getName] -location [list $x $y] -orientation R180
  place_macro -macro_name [$east_top getName] -location [list $east $top] -orientation R0
  place_macro -macro_name [$east_bottom getName] -location [list $east $y] -orientation MX
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set ram [[ord::get_db] findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set ram_height [ord::dbu_to_microns [$ram getHeight]]
set quad_width [expr {2 * $ram_width + $quad_channel}]
set quad_height [expr {2 * ($ram_height + $macro_gap)}]

# reorder array
# Slice k holds macro k of each of the four groups. Slices 0 to 3 form the south row of quads and
# 4 to 7 the north row, west to east, with the return pins along the array's west side.
set array_left [expr {$core_left + $west_band}]
set data_macros [macros_matching {u_reorder\.group_bank\\?\[(\d)\\?\]\.slice_bank\\?\[(\d)\\?\]}]
for {set slice 0} {$slice < 8} {incr slice} {
  set group_macros {}
  foreach group {0 1 2 3} {
    lappend group_macros [dict get $data_macros $group,$slice]
  }
  set x [expr {$array_left + ($slice % 4) * $quad_width}]
  set y [expr {$core_bottom + ($slice / 4) * $quad_height}]
  place_quad {*}$group_macros $x $y
}
set array_right [expr {$array_left + 4 * $quad_width}]
set array_top [expr {$core_bottom + 2 * $quad_height}]

# rebuild store
# Two quads of four 64-bit slices in the north-east corner, east of the lane FIFOs.
set stores [macros_matching {u_rebuild\.g_store\\?\[(\d+)\\?\]}]
foreach quad {0 1} {
  set quad_macros {}
  foreach slice {0 1 2 3} {
    lappend quad_macros [dict get $stores [expr {4 * $quad + $slice}]]
  }
  set x [expr {$core_right - (2 - $quad) * $quad_width}]
  place_quad {*}$quad_macros $x [expr {$core_top - $quad_height}]
}

# descriptor macros
# Stacked on the east edge beside the array, pins facing west to the free list and queue logic. They
# stand descriptor_pitch apart, one M8 supply pair each: each draws about 6 mA of the sign-off's
# power, and abutted they were the worst points of the static drop.
set descriptors [concat \
  [dict values [macros_matching {u_reorder\.link_bank\\?\[(\d+)\\?\]}]] \
  [dict values [macros_matching {u_reorder\.status_bank\\?\[(\d+)\\?\]}]]]
set descriptor [[lindex $descriptors 0] getMaster]
set descriptor_width [ord::dbu_to_microns [$descriptor getWidth]]
set descriptor_height [ord::dbu_to_microns [$descriptor getHeight]]
set y [expr {($core_bottom + $array_top - [llength $descriptors] * $descriptor_pitch) / 2}]
foreach inst $descriptors {
  place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $descriptor_width}] $y] -orientation R0
  set y [expr {$y + $descriptor_pitch}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts [format "reorder array: x %.2f to %.2f, y %.2f to %.2f um" $array_left $array_right $core_bottom $array_top]
