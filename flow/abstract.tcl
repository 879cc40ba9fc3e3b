# Timing views and abstract of a finished level

source flow/common.tcl
set views_without_drivers 1
set ::clock_tree_built 1
open_stage
set corner $::env(CORNER)

# Time the finished level on the wires extracted as sign-off extracts them, at the corner's RC
# The layout tool's own extraction reads 1.6% more wire capacitance than sign-off's on the same rules (run r09), so
# these parasitics come from OpenROAD's extraction of the final DEF.
read_corner_spefs $build_dir/${level}_extracted.spef [list $corner]

# Write the timing view of this corner
# Each corner has a session of its own, since with several loaded every view gets the slow clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

# Write the abstract once, from the slow session
# The level's layers are closed over its whole area, so the level above routes over it only on free layers.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
