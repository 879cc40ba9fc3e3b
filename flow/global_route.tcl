# Global route, timing repair and antennas

source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_stage "" $repair_corners
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# Route on the gcell grid
# The route fails on overflow, so that detailed routing never starts from a congested plan.
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Protect long gate nets with diodes
# Diodes go in ahead of timing repair, which then sees their load.
repair_antennas $antenna_cell -ratio_margin $antenna_margin

# Repair timing on the routed wires
estimate_parasitics -global_routing
report_stage ${::env(STAGE)}_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Protect the nets that the repair rerouted
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

check_placement -verbose
estimate_parasitics -global_routing
report_stage
save_stage
