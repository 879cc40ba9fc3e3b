# Tile views for the macro

source flow/common.tcl
set views_without_drivers 1
set ::clock_tree_built 1
open_stage
set corner $::env(CORNER)

# Time the routed tile on the wires extracted at its last stage
read_spef $build_dir/$level.spef

# Write the timing view of this corner
# Each corner has a session of its own, since with several loaded every view gets the slow clock-to-output.
write_timing_model -library_name rte_tile_$corner -cell_name rte_tile $build_dir/rte_tile_$corner.lib

# Write the abstract once, from the slow session
# The tile's layers are closed over its whole area, so the macro routes over it only above Metal5.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/rte_tile.lef
}
