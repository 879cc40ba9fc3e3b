# Common steps of every stage

source flow/settings/common.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set build_dir build/$level
set_thread_count $::env(THREADS)

# Read the kit's views at one corner, or at several
proc read_views {corners} {
    global tech_lef cell_lef level build_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [sram_lefs] { read_lef $lef }
    if {$level eq "wrangel_rte"} {
        read_lef build/rte_tile/rte_tile.lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$scope [cell_lib $corner]
        foreach lib [sram_libs $corner] { read_liberty {*}$scope $lib }
        if {$level eq "wrangel_rte"} {
            read_liberty {*}$scope build/rte_tile/rte_tile_$corner.lib
        }
    }
}

# Open the database of a stage, or the netlist for the first one
# Stages that repair hold pass the slow and the fast corner, and the rest time the slow one alone.
proc open_stage {{stage ""} {corners ""}} {
    if {$stage eq ""} { set stage $::env(PREVIOUS_STAGE) }
    global build_dir level
    if {$corners eq ""} {
        set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    }
    set ::stage_corners $corners
    read_views $corners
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

# Report setup and hold of a stage, at each corner read
proc report_stage {{stage ""}} {
    if {$stage eq ""} { set stage $::env(STAGE) }
    global build_dir
    set report_dir $build_dir/reports
    file mkdir $report_dir
    tee -file $report_dir/$stage.rpt -quiet {report_checks -path_delay max -group_path_count 3 -digits 3}
    tee -file $report_dir/$stage.rpt -append -quiet {report_checks -path_delay min -group_path_count 3 -digits 3}
    tee -file $report_dir/$stage.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set summary [format "setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
    set handle [open $report_dir/$stage.rpt a]
    puts $handle $summary
    close $handle
    puts "$stage: $summary"
}

# Set the cut layers' resistance back to the technology LEF's
# The platform's RC script, which the stages source for their estimates, writes a tenth of the LEF's via resistance
# into the database, and extraction takes the database's values.
proc restore_cut_resistances {} {
    global tech_lef
    set handle [open $tech_lef]
    set layer ""
    set cut 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            lappend restored $layer $ohms
        }
    }
    close $handle
    if {![info exists restored]} { error "restore_cut_resistances: $tech_lef gives no cut resistance" }
    puts "restore_cut_resistances: $restored"
}

# Fill the rows, check, save and extract a finished layout
# The fill cells carry only the Metal1 rails, so they go in after the route without touching its wires. Extraction
# drops the router's patches from the database, so the database and DEF that sign-off reads are written first.
proc finish_layout {} {
    global fill_cells build_dir level
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_antennas
    check_flow 1
    save_stage
    restore_cut_resistances
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $build_dir/$level.spef
    read_corner_spefs $build_dir/$level.spef $::stage_corners
    report_stage
}

# Write a copy of extracted parasitics at the RC of a corner, beside the file unless a path is given
# The copy scales the capacitance unit, so that the flow times as sign-off does.
proc corner_spef {spef corner {scaled ""}} {
    global rc_scale
    if {$scaled eq ""} { set scaled [file rootname $spef]_$corner.spef }
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $rc_scale($corner) PF" text] != 1} {
        error "corner_spef: $spef has no capacitance unit of 1 PF"
    }
    set handle [open $scaled w]
    puts -nonewline $handle $text
    close $handle
    return $scaled
}

# Read extracted parasitics at the RC of each corner
proc read_corner_spefs {spef corners} {
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scope [corner_spef $spef $corner]
    }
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

# Output net of a cell on a clock net
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "clock_output: [$inst getName] drives nothing"
}

# Registers, gates and macros that a clock net reaches through buffers, and the nets on the way
proc clock_sinks {net {nets_var ""}} {
    if {$nets_var ne ""} { upvar 1 $nets_var nets }
    lappend nets $net
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [sta::db_to_sta_inst $inst]
        if {[get_property $cell is_clock_gate] || [$inst isBlock] || [[$inst getMaster] isSequential]} {
            lappend sinks [$inst getName]
        } elseif {[get_property $cell is_buffer]} {
            lappend sinks {*}[clock_sinks [clock_output $inst] nets]
        } elseif {![llength [lsearch -all [lmap term [$inst getITerms] { $term isOutputSignal }] 1]]} {
            continue
        } else {
            error "clock_sinks: [$inst getName] ([[$inst getMaster] getName]) on a clock net is neither a buffer, a gate nor a register"
        }
    }
    return [lsort $sinks]
}

# Walk a clock tree from a net, stage by stage, through buffers, inverters and gates
# Returns one entry a load in the order reached: kind (buffer, gate or sink), instance, input, parent (a cell's name
# or port), stage and the driven output. Sinks are registers and macros, at the stage of the cell that drives them.
# Cells are told apart by their Liberty views, since the database marks no master sequential in OpenROAD.
proc clock_tree_walk {net} {
    set loads {}
    set queue [list [list $net port 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parent stage
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [sta::find_instance [$inst getName]]
            set gate [get_property $cell is_clock_gate]
            if {!$gate && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                # Skip antenna diodes, which have no output
                if {[llength [lsearch -all [lmap term [$inst getITerms] { $term isOutputSignal }] 1]]} {
                    lappend loads [list sink $inst $iterm $parent $stage {}]
                }
                continue
            }
            set outputs [lsearch -inline -all -not [lmap term [$inst getITerms] {
                expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : ""} }] {}]
            if {![llength $outputs]} continue
            if {[llength $outputs] != 1} { error "clock cell [$inst getName] has [llength $outputs] driven outputs" }
            set output [lindex $outputs 0]
            lappend loads [list [expr {$gate ? "gate" : "buffer"}] $inst $iterm $parent [expr {$stage + 1}] $output]
            lappend queue [list [$output getNet] [$inst getName] [expr {$stage + 1}]]
        }
    }
    return $loads
}

# Find each clock's port net and every gate behind it, and record the cells under each gate
# Gates are found by query, so that a gate added to the RTL needs no setting. Returns the gates and sets
# clock_nets and gate_group.
proc find_clock_gates {} {
    global clock_nets gate_group
    set block [ord::get_db_block]
    set clock_nets {}
    set gates {}
    foreach clock [all_clocks] {
        set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
        if {$port eq "NULL"} { error "cts: clock [get_property $clock name] does not start at a port" }
        set pending [list [$port getNet]]
        lappend clock_nets [$port getNet]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach sink [clock_sinks $net] {
                set inst [$block findInst $sink]
                if {![get_property [sta::db_to_sta_inst $inst] is_clock_gate]} continue
                lappend gates $inst
                lappend pending [clock_output $inst]
            }
        }
    }
    foreach gate $gates {
        set gate_group([$gate getName]) [clock_sinks [clock_output $gate]]
        puts "cts: gate [$gate getName] clocks [llength $gate_group([$gate getName])] cells"
    }
    return $gates
}

# Fail unless every gate clocks exactly its own cells and no clock net drives more than limit pins
# Returns the clock nets below the ports and the gates.
proc check_clock_nets {gates limit} {
    global clock_nets gate_group
    set faults {}
    foreach gate $gates {
        set name [$gate getName]
        if {[clock_sinks [clock_output $gate]] ne $gate_group($name)} {
            lappend faults "gate $name no longer clocks exactly its own [llength $gate_group($name)] cells"
        }
    }
    set tree_nets {}
    foreach net $clock_nets { clock_sinks $net tree_nets }
    foreach gate $gates { clock_sinks [clock_output $gate] tree_nets }
    foreach net $tree_nets {
        set loads [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
        if {$loads > $limit} { lappend faults "clock net [$net getName] drives $loads pins" }
    }
    if {[llength $faults]} { error "cts: [llength $faults] faults\n[join $faults \n]" }
    return $tree_nets
}

# Report where each clock port's root cell and each gate stand
proc report_clock_roots {gates} {
    global clock_nets gate_group
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net $clock_nets {
        set port [lindex [$net getBTerms] 0]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set root [$iterm getInst]
            lassign [$root getLocation] x y
            puts [format "cts: port %s drives %s (%s) at (%.1f, %.1f), %.1f um away" [$port getName] [$root getName] \
                [[$root getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {(abs($x - [[$port getBBox] xMin]) + abs($y - [[$port getBBox] yMin])) / double($dbu)}]]
        }
    }
    foreach gate $gates {
        lassign [$gate getLocation] x y
        puts [format "cts: gate %s at (%.1f, %.1f) keeps its %d cells" [$gate getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $gate_group([$gate getName])]]
    }
}
