# Fill, final database, parasitics and timing

source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_stage "" $repair_corners

# Fill the rows
# The fill cells carry only the Metal1 rails, so they go in after the route without touching its wires.
filler_placement $fill_cells
global_connect

# Check the finished layout
check_placement -verbose
check_antennas
check_flow 1

# Write the final database before extraction
# Extraction drops the router's patches from the database, so the DEF that sign-off reads is written first.
save_stage

# Extract and time each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$level.spef
read_spef $build_dir/$level.spef
report_stage
