# Scan flop swap

source flow/common.tcl
open_stage 2_floorplan

# Replace every flop by its scan twin
# The twins have more pins than the plain flops, so each instance is made anew under its own name and wired as
# before, with its shift enable on scan_en. The scan input stays open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists scan_twin($master)]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $scan_twin($master)] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

# Count flops left without a twin
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && ![string match *lgcp* [$master getName]]} {
        puts "scan_swap: no scan twin for [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain} { error "scan_swap: $plain flops have no scan twin" }

set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "scan_swap: %d flops replaced by scan flops, cells %.0f um2, %.1f%% of the core" $swapped [std_cell_area] \
    [expr {100 * [std_cell_area] / $core_area}]]
save_stage 3_scan_swap
