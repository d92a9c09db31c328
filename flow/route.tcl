source flow/settings.tcl

read_platform {slow fast}
read_db $results/groute.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# fill
# Fill goes in ahead of the router, since decap cells placed after it can break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement

set reports $results/route
file mkdir $reports
global_route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1

# antennas
# The kit's technology LEF states no antenna rules, so the check is expected to find none.
set antenna_violations [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antenna_violations"

write_db $results/route.odb
write_def $results/route.def
