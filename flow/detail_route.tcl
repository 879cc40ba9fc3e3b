# Detailed route

source flow/common.tcl
set ::clock_tree_built 1
open_stage
set_routing_layers -signal [join $signal_layers -]

# Keep decap cells out of the antenna cure
# The cure may fill the rows around the diodes it adds, and the decap cells' Metal1 breaks the kit's rule M1.b.
set_dont_use $decap_cells

# Route, with the antenna cure at the end
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -verbose 1

# Tie the diodes that the route added to the supplies
global_connect
check_placement -verbose
check_antennas

save_stage
