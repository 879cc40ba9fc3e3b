# Common steps of every stage

source flow/settings/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set build_dir build/$level
set_thread_count $::env(THREADS)

# Read the kit's views at one corner
proc read_views {corner} {
    global tech_lef cell_lef level build_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [sram_lefs] { read_lef $lef }
    read_liberty [cell_lib $corner]
    foreach lib [sram_libs $corner] { read_liberty $lib }
    if {$level eq "wrangel_rte"} {
        read_lef build/rte_tile/rte_tile.lef
        read_liberty build/rte_tile/rte_tile_$corner.lib
    }
}

# Open the database of a stage, or the netlist for the first one
proc open_stage {{stage ""}} {
    if {$stage eq ""} { set stage $::env(PREVIOUS_STAGE) }
    global build_dir level
    read_views [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    if {$stage eq "1_synth"} {
        read_verilog $build_dir/1_synth.v
        link_design $level
    } else {
        read_db $build_dir/$stage.odb
    }
    read_constraints
    source $::platform_dir/setRC.tcl
}

# Read the flow constraints and fail on a name that matches nothing
proc read_constraints {} {
    global level
    tee -variable messages -quiet [list read_sdc constraints/${level}_flow.sdc]
    puts -nonewline $messages
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
}

# Write the database, its DEF and a netlist
proc save_stage {{stage ""}} {
    if {$stage eq ""} { set stage $::env(STAGE) }
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
    puts "saved $build_dir/$stage.odb"
}

# Count the cells' area without macros
proc std_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# Spread pins along an edge
# Each entry is {name wanted}; pins keep the order of their wanted places, stay a pitch apart and on the tracks, and
# are pushed back inside the span where they overflow it. Returns {name place} pairs.
proc spread_pins {entries low high pitch grid} {
    set entries [lsort -real -index 1 $entries]
    set places {}
    set last -1e9
    foreach entry $entries {
        set place [expr {max([lindex $entry 1], $last + $pitch, $low)}]
        lappend places $place
        set last $place
    }
    set next 1e9
    for {set i [expr {[llength $places] - 1}]} {$i >= 0} {incr i -1} {
        set place [expr {min([lindex $places $i], $next - $pitch, $high)}]
        lset places $i $place
        set next $place
    }
    if {[lindex $places 0] < $low - 0.001} { error "spread_pins: [llength $entries] pins do not fit [expr {$high - $low}] um" }
    set result {}
    foreach entry $entries place $places {
        lappend result [lindex $entry 0] [expr {round($place / $grid) * $grid}]
    }
    return $result
}

# Ports whose names match any of the patterns, in the netlist's order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}
