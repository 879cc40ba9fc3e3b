# Global placement

source flow/common.tcl
open_stage

# Route signals only on the level's layers
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

save_stage
