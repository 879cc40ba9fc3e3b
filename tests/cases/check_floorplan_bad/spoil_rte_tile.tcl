# Spoiled tile layout for the floorplan check's own test
# Each edit below breaks one target, and the check must name it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Move a window pin to the north edge
set pin [lindex [[$block findBTerm {win_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer 100000 [expr {$top - 720}] 100200 $top

# Push a scripted lane register 10 um off its site
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 10 * $dbu}] $y
        break
    }
}

# Cut a chain after its first flop
set first [[[lindex [[[$block findBTerm {scan_in[0]}] getNet] getITerms] 0] getInst] findITerm Q]
foreach iterm [[$first getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

# Draw a supply strap above the tile's grid
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal1] 0 0 10000 2000 STRIPE
