# Macro detailed route and repair of limits on the extracted wires

source flow/common.tcl
source flow/route_on.tcl
set ::clock_tree_built 1
open_stage "" $repair_corners
set_routing_layers -signal [join $signal_layers -]

# Keep decap cells out of the antenna cure and the repair
# The decap cells' Metal1 breaks the kit's rule M1.b.
set_dont_use [concat $dont_use_cells $decap_cells]

# Route, with the antenna cure at the end
file mkdir $build_dir/reports
route_on $build_dir/reports/route_drc.rpt

# Repair slew and load on the extracted wires, and route the changes
# Wires that detailed routing leads round the memory strips can leave a memory input or a small driver over its
# limit, which global routing did not foresee. Only the limits themselves are repaired here, and the ECO repairs
# with its margins on sign-off's parasitics: with global routing's margins, the repair of the build after run r19
# sized 327 cells and added 225 buffers, the route of their 873 nets ended with 40 violations over bank 5, and the
# first route had closed with none.
restore_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${level}_routed.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/${level}_routed.spef
}
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
route_on $build_dir/reports/route_drc.rpt

# Tie the diodes that the route added to the supplies
global_connect
check_placement -verbose
check_antennas

save_stage
