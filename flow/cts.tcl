# Port buffers, clock tree and timing repair

source flow/common.tcl
source flow/checks.tcl
open_stage "" $repair_corners
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Buffer the ports
# Each port that switches gets a buffer of its own, so that the macro sees one known cell behind every tile pin.
buffer_ports
detailed_placement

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

# Find each clock's port and every gate behind it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Record each gated group before the tree is built
foreach gate $gates {
    set group([$gate getName]) [clock_sinks [clock_output $gate]]
    puts "cts: gate [$gate getName] clocks [llength $group([$gate getName])] cells"
}

# Build the tree from each port
estimate_parasitics -placement
# The tree builder places each gate and balances its branch against the free ones. A copy of a gate would leave
# the buffers above it running while the gate is stopped, so gates are not copied. Naming the nets to build on
# would leave the gates' own nets without a tree.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -max_slew $clock_slew_aim -no_gate_clones

# Keep every gated group whole under its own gate
set faults {}
foreach gate $gates {
    set name [$gate getName]
    if {[clock_sinks [clock_output $gate]] ne $group($name)} {
        lappend faults "gate $name no longer clocks exactly its own [llength $group($name)] cells"
    }
}

# Hold every clock net to the kit's fanout limit
set tree_nets {}
foreach net $clock_nets { clock_sinks $net tree_nets }
foreach gate $gates { clock_sinks [clock_output $gate] tree_nets }
foreach net $tree_nets {
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
    if {$loads > $clock_cluster_size} { lappend faults "clock net [$net getName] drives $loads pins" }
}
if {[llength $faults]} { error "cts: [llength $faults] faults\n[join $faults \n]" }

# Report the roots and the gates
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
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $group([$gate getName])]]
}
puts "cts: [llength $tree_nets] clock nets within the fanout limit of $clock_cluster_size"
report_clock_skew

# Time the ports against the built tree
# The port budgets count from the mean clock arrival at the registers, which the constraints read only once the
# tree stands, so they are read again here.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair limits, setup and hold
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement -verbose
check_flow 1

report_stage
save_stage
