# Repair and detailed placement

source flow/common.tcl
source flow/checks.tcl
open_stage
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Hold the scripted registers at their size, since a larger cell would no longer fit its site
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setDoNotTouch 1 }
}

# Buffer long and wide nets, scan_en among them
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_flow 1

save_stage
