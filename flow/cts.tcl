# Port buffers, clock tree and timing repair

source flow/common.tcl
source flow/checks.tcl
open_stage "" $repair_corners
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Buffer the ports
# Each port that switches gets a buffer of its own, so that the macro sees one known cell behind every tile pin.
buffer_ports
detailed_placement

# Build the tree
estimate_parasitics -placement
# The buffer distance holds for every wire of the tree, not only the root's, so long branches become chains of
# single-fanout repeaters about 150 um apart (run record "Clock tree of the tile").
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -distance_between_buffers $clock_buffer_distance
report_clock_skew

# Time the ports against the built tree
# The port budgets count from the mean clock arrival at the registers, which the constraints read only once the
# tree stands, so they are read again here.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair limits, setup and hold
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement -verbose
check_flow 1

report_stage
save_stage
