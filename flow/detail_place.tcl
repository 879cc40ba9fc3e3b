# Repair and detailed placement

source flow/common.tcl
source flow/checks.tcl
open_stage
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Hold the tile's scripted registers at their size, since a larger cell would no longer fit its site, and the
# macros as they stand
# The macro's read-capture registers go to the legalizer instead, which keeps them where they stand, so that repair
# can size them and buffer the wires that they drive towards the logic band.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    if {$hold_scripted_registers || [[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
    } else {
        $inst setPlacementStatus PLACED
    }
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
