# Routing layer check

set check_name check_layers
source scripts/check_common.tcl
source flow/settings/common.tcl
set level $::env(LEVEL)
set database [last_database $level]

# Read a layer from a level's limits
proc limit_layer {level key} {
    set handle [open [need_file signoff/$level.limits.toml]]
    set text [read $handle]
    close $handle
    if {![regexp "\n$key = \"(\[^\"\]+)\"" $text -> layer]} { fail "signoff/$level.limits.toml gives no $key" }
    return $layer
}

# Open the layout
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
}
set top_layer [limit_layer $level top_layer]
set top_supply_layer [limit_layer $level top_supply_layer]
foreach name [list $top_layer $top_supply_layer] {
    if {$name ni $layers} { fail "$name is no routing layer of the kit" }
}
puts "check_layers: $level in $database, signals up to $top_layer, supply up to $top_supply_layer"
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

proc above {layer limit} {
    global layers
    return [expr {[lsearch $layers $layer] > [lsearch $layers $limit]}]
}

# Check the layers of the routed signal wires
set decoder [odb::dbWireDecoder]
set used [dict create]
set routed 0
set problems {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr routed
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer eq "NULL"} continue
        set name [$layer getName]
        if {![dict exists $used $name] && [above $name $top_layer]} { lappend problems "[$net getName] is routed on $name" }
        dict incr used $name
    }
}
if {!$routed} { lappend problems "no net is routed in $database, so the signal layers cannot be judged" }
puts "check_layers: $routed routed nets, wire segments by layer: $used"
verdict signal-wires $problems

# Check that the grid reaches its layer and stays below the chip's
set problems {}
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {$name ni $grid_layers} { lappend grid_layers $name }
        }
    }
}
foreach name $grid_layers {
    if {[above $name $top_supply_layer]} { lappend problems "the grid has shapes on $name" }
}
if {$top_supply_layer ni $grid_layers} { lappend problems "the grid has no shapes on $top_supply_layer" }
puts "check_layers: grid on [join [lsort -command {apply {{a b} { expr {[lsearch $::layers $a] - [lsearch $::layers $b]} }}} $grid_layers] {, }]"
verdict grid-layers $problems

# Check the views of the placed blocks: nothing above the level's supply layer, and the tile's signal pins on
# its south edge below its own top layer
set problems {}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && $master ni $masters} { lappend masters $master }
}
foreach master $masters {
    set name [$master getName]
    set tile [expr {$name eq "rte_tile"}]
    if {$tile} { set tile_top [limit_layer rte_tile top_layer] }
    foreach mterm [$master getMTerms] {
        set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                set layer_name [$layer getName]
                if {[above $layer_name $top_supply_layer]} { lappend problems "$name pin [$mterm getName] reaches $layer_name" }
                if {$tile && $signal && [above $layer_name $tile_top]} { lappend problems "$name pin [$mterm getName] is on $layer_name" }
                if {$tile && $signal && [$box yMin] != 0} { lappend problems "$name pin [$mterm getName] is not on its south edge" }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [above [$layer getName] $top_supply_layer]} { lappend problems "$name has an obstruction on [$layer getName]" }
    }
}
puts "check_layers: [llength $masters] block views checked"
verdict block-views [lsort -unique $problems]

if {$failures} { fail "$level, $failures checks failed" }
puts "check_layers: PASS, $level"
