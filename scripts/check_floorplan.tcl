# Floorplan and scan check
# Run by make check-floorplan with LEVEL set; BREAK names a script that spoils the layout first, for its test.

source flow/settings/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
source build/plan.tcl
set build_dir build/$level
set failures 0

# Report one check
proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "FAIL  $name"
        foreach problem [lrange $problems 0 9] { puts "        $problem" }
        if {[llength $problems] > 10} { puts "        and [expr {[llength $problems] - 10}] more" }
    } else {
        puts "PASS  $name"
    }
}

proc microns {value} { ord::dbu_to_microns $value }

# Read the limits file's routing layers
proc limit_layer {key} {
    global level
    set handle [open signoff/$level.limits.toml]
    set text [read $handle]
    close $handle
    regexp "$key = \"(\[^\"\]+)\"" $text -> layer
    return $layer
}

# Open the placed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] { read_lef $lef }
if {$level eq "wrangel_rte"} { read_lef build/rte_tile/rte_tile.lef }
read_db $build_dir/9_detail_place.odb
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    puts "check_floorplan: spoiling the layout with $::env(BREAK)"
    source $::env(BREAK)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Check the starting utilization
# The tile counts its cells over its core, the macro its own cells and memories over the core below the tiles. The
# outline was sized from the RTL freeze's areas, which must start at the target. Logic added since then starts the
# placement denser, by at most start_margin points.
set problems {}
set start_margin [expr {[info exists ::env(START_MARGIN)] ? $::env(START_MARGIN) : 5.0}]
if {$level eq "rte_tile"} {
    set used $plan_tile_cells
    set frozen $outline_tile_cells
    set area [expr {($plan_tile_width - 2 * $plan_tile_margin_x) * ($plan_tile_height - 2 * $plan_tile_margin_y)}]
} else {
    set used [expr {$plan_top_cells + $plan_memories}]
    set frozen [expr {$outline_top_cells + $plan_memories}]
    set area [expr {($plan_die_width - 2 * $plan_margin_x) * $plan_band_height}]
}
set start [expr {100.0 * $used / $area}]
set start_frozen [expr {100.0 * $frozen / $area}]
if {abs($start_frozen - 100 * $utilization) > 1.5} {
    lappend problems [format "starting utilization at the RTL freeze %.1f%%, target %.0f%%" $start_frozen \
        [expr {100 * $utilization}]]
}
if {$start - 100 * $utilization > $start_margin} {
    lappend problems [format "starting utilization %.1f%%, more than %.1f points over the target %.0f%%" $start \
        $start_margin [expr {100 * $utilization}]]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set placed [expr {$placed + double([$master getWidth]) * [$master getHeight]}] }
}
puts [format "check_floorplan: %s starts at %.1f%% (%.1f%% at the RTL freeze, target %.0f%%), its placed cells cover %.1f%% of the core" \
    $level $start $start_frozen [expr {100 * $utilization}] [expr {100 * $placed / $core_area}]]
verdict utilization $problems

# Check the outline
set problems {}
if {$level eq "wrangel_rte"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {abs($aspect - $aspect_ratio) > 0.01} { lappend problems [format "outline %.3f:1, not %.1f:1" $aspect $aspect_ratio] }
}
verdict outline $problems

# Check the macros: tiles west to east along the north edge, memory strips from the south edge, flipped to face north
set problems {}
if {$level eq "wrangel_rte"} {
    set tiles {}
    set strips {}
    foreach inst $macros {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master eq "rte_tile"} {
            regexp {(\d+)$} $name -> number
            lappend tiles [list $number $inst]
            if {[$inst getOrient] ne "R0"} { lappend problems "$name stands [$inst getOrient], not R0" }
            if {[[$inst getBBox] yMax] != [$core yMax]} { lappend problems "$name is not on the north edge of the core" }
        } else {
            if {[$inst getOrient] ne "MX"} { lappend problems "$name stands [$inst getOrient], not MX with its pins north" }
            regexp {(bank|waypoint)(\d+)} $name -> kind number
            set rank [expr {$kind eq "waypoint" ? 0 : 1 + $number / int($plan_banks_per_strip)}]
            dict lappend strips $rank [[$inst getBBox] yMin]
        }
    }
    set tiles [lsort -integer -index 0 $tiles]
    for {set i 1} {$i < [llength $tiles]} {incr i} {
        set west [[lindex $tiles $i-1 1] getBBox]
        set east [[lindex $tiles $i 1] getBBox]
        set channel [microns [expr {[$east xMin] - [$west xMax]}]]
        if {$channel < 0 || $channel > 25.0} { lappend problems "channel of $channel um between tiles [expr {$i - 1}] and $i" }
    }
    set last -1
    foreach rank [lsort -integer [dict keys $strips]] {
        set ys [lsort -unique [dict get $strips $rank]]
        if {[llength $ys] != 1} { lappend problems "memory strip $rank is not in one row" }
        if {[lindex $ys 0] <= $last} { lappend problems "memory strip $rank is not above strip [expr {$rank - 1}]" }
        set last [lindex $ys 0]
    }
    if {[llength $tiles] != 4 || [dict size $strips] < 3} { lappend problems "expected 4 tiles and 3 memory strips" }
}
verdict macros $problems

# Check the keep-outs: no cell over a macro or in the tile row
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set other [$macro getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend problems "[$inst getName] lies over [$macro getName]"
        }
    }
    if {$level eq "wrangel_rte" && [$box yMax] > [[[lindex $tiles 0 1] getBBox] yMin]} {
        lappend problems "[$inst getName] lies in the tile row"
    }
}
verdict keep-outs $problems

# Check the pin sides and the lane order of the window pins
set problems {}
set top_layer [limit_layer top_layer]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] { lappend layers [$layer getName] }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set pin_layer_name [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[lsearch $layers $pin_layer_name] > [lsearch $layers $top_layer]} { lappend problems "$name is on $pin_layer_name" }
    if {$level eq "rte_tile"} {
        if {[$box yMin] != [$die yMin]} { lappend problems "$name is not on the south edge" }
    } else {
        set side ""
        foreach pattern $west_patterns { if {[string match $pattern $name]} { set side west } }
        foreach pattern $east_patterns { if {[string match $pattern $name]} { set side east } }
        if {$side eq "west" && [$box xMin] != [$die xMin]} { lappend problems "$name is not on the west edge" }
        if {$side eq "east" && [$box xMax] != [$die xMax]} { lappend problems "$name is not on the east edge" }
        if {$side eq ""} { lappend problems "$name has no edge in the settings" }
    }
}
if {$level eq "rte_tile"} {
    set last -1
    for {set column 0} {$column < 24} {incr column} {
        set sum 0
        for {set sample 0} {$sample < 8} {incr sample} {
            set index [expr {24 * $sample + ($column < 12 ? 0 : 12) + $column % 12}]
            set sum [expr {$sum + [[[$block findBTerm "win_data\[$index\]"] getBBox] xMin]}]
        }
        if {$sum / 8 <= $last} { lappend problems "window column $column is not east of column [expr {$column - 1}]" }
        set last [expr {$sum / 8}]
    }
}
verdict pins $problems

# Check the routing and supply layers against the limits, and that nothing is drawn above them
set problems {}
if {[lindex $signal_layers end] ne $top_layer} { lappend problems "the flow routes up to [lindex $signal_layers end], the limit is $top_layer" }
if {$supply_layer ne [limit_layer top_supply_layer]} { lappend problems "the grid reaches $supply_layer, the limit is [limit_layer top_supply_layer]" }
set highest [lsearch $layers $supply_layer]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia]} continue
            if {[lsearch $layers [$layer getName]] > $highest} { lappend problems "[$net getName] has a wire on [$layer getName]" }
        }
    }
}
verdict layers [lsort -unique $problems]

# Nets that a net reaches through buffers and delay cells, itself first
proc buffered {net} {
    set found [list $net]
    for {set i 0} {$i < [llength $found]} {incr i} {
        foreach iterm [[lindex $found $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set outputs [lsearch -all -inline -glob [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : ""} }] ?*]
            set inputs [lsearch -all -inline -glob [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : ""} }] ?*]
            if {[llength $inputs] != 1 || [llength $outputs] != 1 || ![string match *buf* [$master getName]] &&
                ![string match *dlygate* [$master getName]]} continue
            set out [[lindex $outputs 0] getNet]
            if {$out ne "NULL" && $out ni $found} { lappend found $out }
        }
    }
    return $found
}

# Nets that drive a net through buffers and delay cells, itself first
proc buffered_back {net} {
    set found [list $net]
    for {set i 0} {$i < [llength $found]} {incr i} {
        foreach iterm [[lindex $found $i] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![string match *buf* $name] && ![string match *dlygate* $name]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ni $found} { lappend found [$input getNet] }
            }
        }
    }
    return $found
}

# Follow each chain from its scan input, through repair buffers
set problems {}
set stitched {}
foreach chain $scan_chains {
    lassign $chain name clock scan_in scan_out
    set nets [buffered [[$block findBTerm $scan_in] getNet]]
    set count 0
    set last ""
    while {1} {
        set next ""
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
            }
        }
        if {$next eq ""} break
        if {[dict exists $stitched [$next getName]]} { lappend problems "chain $name passes [$next getName] twice"; break }
        dict set stitched [$next getName] $name
        set last $next
        incr count
        set nets [buffered [[$next findITerm Q] getNet]]
    }
    if {[[$block findBTerm $scan_out] getNet] ni $nets} { lappend problems "chain $name does not end on $scan_out" }
    foreach {first second} $synchronizer_stages {
        if {$last ne "" && [string match "*.$first\$*" [$last getName]]} { lappend problems "chain $name ends on [$last getName]" }
    }
    puts "check_floorplan: chain $name has $count flops"
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
        lappend problems "[$inst getName] is in no chain"
    }
}
foreach entry $tile_chain_outputs {
    lassign $entry name pin port
    if {[[[$block findInst $name] findITerm $pin] getNet] ne [[$block findBTerm $port] getNet]} {
        lappend problems "$name/$pin does not reach $port"
    }
}
verdict chains $problems

# Check that the DAC output registers stand within 100 um of the east edge
set problems {}
if {$level eq "wrangel_rte"} {
    set registers 0
    foreach bterm [$block getBTerms] {
        if {![string match dac_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
        set driver ""
        foreach net [buffered_back [$bterm getNet]] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set driver [$iterm getInst] }
            }
        }
        if {$driver eq ""} { lappend problems "no register drives [$bterm getName]"; continue }
        incr registers
        set distance [microns [expr {[$die xMax] - [[$driver getBBox] xMax]}]]
        if {$distance > 100.0} { lappend problems [format "%s drives %s from %.0f um off the east edge" [$driver getName] [$bterm getName] $distance] }
    }
    puts "check_floorplan: $registers DAC output registers"
}
verdict dac-registers $problems

# Check the scripted lane registers against their sites
set problems {}
if {$level eq "rte_tile"} {
    set handle [open $build_dir/bit_slices.txt]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend problems "$name is gone"; continue }
        lassign [$inst getLocation] at_x at_y
        set distance [expr {hypot([microns $at_x] - $x, [microns $at_y] - $y)}]
        if {$distance > 5.0} { lappend problems [format "%s is %.1f um from its site" $name $distance] }
    }
    close $handle
}
verdict bit-slices $problems

puts "check_floorplan: $level, $failures checks failed"
if {$failures} { exit 1 }
