# On its own, the script routes a saved design again as the groute stage does, without the repair.
if {[ord::get_db_block] eq "NULL"} {
  source flow/settings.tcl
  read_platform {slow fast}
  read_def $::env(LAYOUT_DEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_wire_values
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -allow_congestion
}

# gcell usage and capacity by layer
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
lassign [lmap name [split $signal_layers -] {[$tech findLayer $name] getRoutingLevel}] bottom top
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
    lappend layers $layer
  }
}
file mkdir $results/groute
set channel [open $results/groute/gcells.txt w]
set die [$block getDieArea]
puts $channel "die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
set columns {}
foreach x [$grid getGridX] {
  lappend columns [ord::dbu_to_microns $x]
}
set rows {}
foreach y [$grid getGridY] {
  lappend rows [ord::dbu_to_microns $y]
}
puts $channel "x $columns"
puts $channel "y $rows"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "macro [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
puts $channel "layers [lmap layer $layers {$layer getName}]"
for {set j 0} {$j < [llength $rows]} {incr j} {
  for {set i 0} {$i < [llength $columns]} {incr i} {
    set line "gcell $i $j"
    foreach layer $layers {
      append line " [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]"
    }
    puts $channel $line
  }
}
close $channel
