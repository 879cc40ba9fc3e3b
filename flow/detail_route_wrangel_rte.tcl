# Macro detailed route and repair of limits on the extracted wires

source flow/common.tcl
set ::clock_tree_built 1
open_stage "" $repair_corners
set_routing_layers -signal [join $signal_layers -]

# Keep decap cells out of the antenna cure and the repair
# The decap cells' Metal1 breaks the kit's rule M1.b.
set_dont_use [concat $dont_use_cells $decap_cells]

# Route, with the antenna cure at the end
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -verbose 1

# Repair slew and load on the extracted wires, and route the changes
# Wires that detailed routing leads round the memory strips can leave a memory input or a small driver over its
# limit, which global routing did not foresee. The margins are those of global routing.
restore_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${level}_routed.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/${level}_routed.spef
}
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -verbose 1

# Tie the diodes that the route added to the supplies
global_connect
check_placement -verbose
check_antennas

save_stage
