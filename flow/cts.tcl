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

# Find each clock's port and every gate behind it, and record each gated group before the tree is built
set gates [find_clock_gates]

# Build the tree from each port
estimate_parasitics -placement
# The tree builder places each gate and balances its branch against the free ones. A copy of a gate would leave
# the buffers above it running while the gate is stopped, so gates are not copied. Naming the nets to build on
# would leave the gates' own nets without a tree.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -max_slew $clock_slew_aim -sink_buffer_max_cap_derate $clock_cap_derate \
    -no_gate_clones

# Keep every gated group whole under its own gate, and hold every clock net to the kit's fanout limit
set tree_nets [check_clock_nets $gates $clock_cluster_size]

# Report the roots and the gates
report_clock_roots $gates
puts "cts: [llength $tree_nets] clock nets within the fanout limit of $clock_cluster_size"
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
