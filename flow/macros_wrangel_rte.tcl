# Macro placement of the tiles and memories

source flow/common.tcl
open_stage
source build/plan.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]

# Find the macros by master, in the order of the number in their names
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        regexp {(\d+)\D*$} [lindex [regexp -all -inline {[a-z_]+\d+} [$inst getName]] end] -> number
        lappend found [list $number $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set tiles [macros_of rte_tile]
set banks [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set waypoints [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $tiles] != 4 || [llength $banks] != 8 || [llength $waypoints] != 3} {
    error "macros: expected 4 tiles, 8 banks and 3 waypoint memories, found [llength $tiles], [llength $banks], [llength $waypoints]"
}

# Place one macro, fixed, on the site grid
proc put {inst x y orient} {
    global core_left core_bottom site row
    set x [expr {$core_left + (($x - $core_left) / $site) * $site}]
    set y [expr {$core_bottom + (($y - $core_bottom) / $row) * $row}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Block cells under a box, with a halo around it
proc keep_out {x0 y0 x1 y1 halo} {
    global core_left core_right core_bottom core_top
    odb::dbBlockage_create [ord::get_db_block] [expr {max($core_left, $x0 - $halo)}] [expr {max($core_bottom, $y0 - $halo)}] \
        [expr {min($core_right, $x1 + $halo)}] [expr {min($core_top, $y1 + $halo)}]
}

# Put the tiles in a row along the north edge, west to east
set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
set channel [expr {($core_right - $core_left - 4 * $tile_width) / 3}]
set channel [expr {($channel / $site) * $site}]
if {$channel > round(25.0 * $dbu)} { error "macros: tile channel of [ord::dbu_to_microns $channel] um is over 25 um" }
set tile_bottom [expr {$core_top - $tile_height}]
set index 0
foreach tile $tiles {
    put $tile [expr {$core_left + $index * ($tile_width + $channel)}] $tile_bottom R0
    incr index
}
set tile_bottom [[lindex $tiles 0] getBBox]
set tile_bottom [$tile_bottom yMin]
keep_out $core_left $tile_bottom $core_right $core_top [expr {round(5.0 * $dbu)}]

# Stack the memory strips from the south edge, each flipped so that its pins face north
# Above each strip a channel holds its wrapper's registers. Strips are centred, their macros a small gap apart.
set gap [expr {round($memory_gap * $dbu)}]
set register_rows 3
set strip_channel [expr {round($strip_channel * $dbu)}]
set strips [list $waypoints]
set per_strip [expr {int($plan_banks_per_strip)}]
for {set first 0} {$first < [llength $banks]} {incr first $per_strip} {
    lappend strips [lrange $banks $first [expr {$first + $per_strip - 1}]]
}
set y $core_bottom
foreach strip $strips {
    set master [[lindex $strip 0] getMaster]
    set width [expr {[llength $strip] * [$master getWidth] + ([llength $strip] - 1) * $gap}]
    set x [expr {($core_left + $core_right - $width) / 2}]
    foreach memory $strip {
        put $memory $x $y MX
        set x [expr {$x + [$master getWidth] + $gap}]
    }
    set left [[[lindex $strip 0] getBBox] xMin]
    set right [[[lindex $strip end] getBBox] xMax]
    set top [[[lindex $strip 0] getBBox] yMax]
    keep_out $left $y $right $top [expr {round(2.0 * $dbu)}]
    set y [expr {$top + $strip_channel}]
    lappend channels [list $top $y]
}

# Check that the logic band is left
set band_bottom $y
set band [expr {$tile_bottom - $band_bottom}]
if {$band < round(100.0 * $dbu)} { error "macros: only [ord::dbu_to_microns $band] um left for the logic band" }
puts [format "macros: 4 tiles with %.2f um channels, %d memory strips, logic band %.1f um high" \
    [ord::dbu_to_microns $channel] [llength $strips] [ord::dbu_to_microns $band]]

# Fix the memories' read-capture registers in the channels, and hold each test stage over its memory
source flow/memory_registers.tcl

# Keep other logic out of the upper part of each channel
# Wires to the strips below cross each strip on TopMetal1 alone, which the channels' own cells would otherwise
# crowd further, so the placer leaves all but the register rows next to the pins to the wires.
foreach channel $channels {
    lassign $channel top ceiling
    set blockage [odb::dbBlockage_create $block $core_left [expr {$top + $channel_register_rows($top) * $row}] \
        $core_right $ceiling]
    $blockage setSoft
    puts [format "macros: channel at %.1f um keeps %d rows for its registers and test stages" \
        [ord::dbu_to_microns $top] $channel_register_rows($top)]
}

# Put the memory test controller at the middle of the logic band's south edge
# Its broadcast reaches the test stages of all three strips in one clock, so it stands over the strips' common
# centre, from which the stages at both ends are about as far.
set controller [lmap inst [$block getInsts] {
    expr {[string first $memory_test_controller. [$inst getName]] == 0 ? $inst : [continue]} }]
if {![llength $controller]} { error "macros: no cells of the memory test controller $memory_test_controller" }
set area 0.0
foreach inst $controller { set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}] }
set side [expr {int(ceil(sqrt($area / $test_region_fill) / $row)) * $row}]
set centre [expr {($core_left + $core_right) / 2}]
set region [odb::dbRegion_create $block memory_test_controller]
odb::dbBox_create $region [expr {$centre - $side / 2}] $band_bottom [expr {$centre + $side / 2}] [expr {$band_bottom + $side}]
set group [odb::dbGroup_create $region memory_test_controller]
foreach inst $controller { $group addInst $inst }
puts [format "macros: memory test controller, %d cells in %.1f um square at the band's south edge" [llength $controller] \
    [ord::dbu_to_microns $side]]
save_stage
