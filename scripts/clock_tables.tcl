# Clock and DAC port tables

set check_name clock_tables
source scripts/check_common.tcl
source flow/settings/common.tcl
set corner $::env(CORNER)
if {$corner ni $corner_names} { fail "no corner '$corner', only [join $corner_names {, }]" }
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports/clock_tables"}]

# Name a file that a variable of the environment gives, else the default
proc input {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { return [need_file $::env($variable)] }
    return [need_file $default]
}

# Take the netlists and parasitics that the sign-off runs wrote
set spef_name $corner_suffix($corner).spef
set top_netlist [input TOP_NETLIST build/signoff/wrangel_rte/layout/final.v]
set tile_netlist [input TILE_NETLIST build/signoff/rte_tile/layout/final.v]
set top_spef [input TOP_SPEF build/signoff/wrangel_rte/parasitics/$spef_name]
set tile_spef [input TILE_SPEF build/signoff/rte_tile/parasitics/$spef_name]
set sdc [input SDC constraints/wrangel_rte_func.sdc]
puts "clock_tables: wrangel_rte with its tiles at $corner, constraints $sdc"
puts "clock_tables: netlists $top_netlist and $tile_netlist"
puts "clock_tables: parasitics $top_spef and $tile_spef"

# Link the macro with the tile's netlist in place of its timing views
read_liberty [need_file [cell_lib $corner]]
foreach lib [sram_libs $corner] { read_liberty [need_file $lib] }
read_verilog $tile_netlist
read_verilog $top_netlist
link_design wrangel_rte

# Refuse cells that no Liberty file describes, since the linker keeps them as empty boxes
set empty {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
        lappend empty [get_full_name $cell]
    }
}
if {[llength $empty]} { fail "[llength $empty] cells have no timing view, among them [lrange $empty 0 4]" }

# Find the tiles
set tiles [lmap cell [get_cells -filter "ref_name == rte_tile" *] { get_full_name $cell }]
if {![llength $tiles]} { fail "$top_netlist has no instance of rte_tile" }
foreach tile $tiles {
    if {![get_property [get_cells $tile] is_hierarchical]} { fail "$tile is not linked to the netlist of rte_tile" }
}

# Read the macro's parasitics, then the tile's into each tile
read_spef $top_spef
foreach tile $tiles { read_spef -path $tile $tile_spef }

set ::clock_tree_built 1
read_sdc $sdc
puts "clock_tables: linked [llength [get_cells -hierarchical *]] instances, tiles [join $tiles {, }]"

# Time the DAC ports with the mode's derates
set slack_rows {}
foreach {group names direction} {inputs {dac_frame dac_mute[*]} from outputs {dac_data[*] dac_strobe} to} {
    set ports [get_ports -quiet $names]
    if {![llength $ports]} { fail "no DAC $group ($names)" }
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1]
        if {![llength $paths]} { fail "no $check path $direction the DAC $group ($names)" }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
        }
        set slack [get_property $worst slack]
        if {![string is double -strict $slack] || abs($slack) > 1e3} { fail "the DAC $group have no $check slack ($slack)" }
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        lappend slack_rows [list $group $check $slack $start $end]
        puts [format "clock_tables: DAC %-7s %-5s slack %7.3f ns, %s to %s" $group $check $slack $start $end]
    }
}

# Find the pin that the DAC budgets count from
# The constraints choose it as they are read, so it is taken back from the constraints that the timer writes.
file mkdir $report_dir
write_sdc $report_dir/constraints_$corner.sdc
set handle [open $report_dir/constraints_$corner.sdc]
set written [read $handle]
close $handle
set references {}
foreach port {dac_frame dac_strobe} {
    set pin ""
    foreach line [split $written \n] {
        if {[string first "\[get_ports {$port}\]" $line] < 0} continue
        if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} break
    }
    if {$pin eq ""} { fail "the budget of $port counts from no register pin" }
    lappend references [list $port $pin]
}

# Take the derates out, so that insertion delays are nominal
unset_timing_derate

# Insertion delay of a clock's rising edge at a pin, from the edge at the clock's port
# Sign-off takes the midpoint of early and late, which equals either once the derates are out.
proc insertion {pin clock} {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set times {}
    foreach object [list $pin $port] {
        set early [get_property $object arrival_min_rise]
        set late [get_property $object arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "$clock does not reach [get_full_name $object] ($early, $late)"
        }
        lappend times [expr {($early + $late) / 2.0}]
    }
    return [expr {[lindex $times 0] - [lindex $times 1]}]
}

# Sort the clock pins of the registers and memories into groups
# Clock gates and memories are no registers here, as in sign-off's mean arrival.
set groups {own dac tiles memories apb}
foreach group $groups { set members($group) {} }
foreach clock {clk pclk} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        set library_cell [get_property $cell liberty_cell]
        if {[get_property $library_cell is_memory] || [get_property $library_cell is_clock_gate]} continue
        set name [get_full_name $cell]
        set head [lindex [split $name /] 0]
        set in_tile [expr {$head ne $name && $head in $tiles}]
        if {$clock eq "pclk"} {
            if {!$in_tile} { lappend members(apb) $pin }
        } elseif {$in_tile} {
            lappend members(tiles) $pin
        } else {
            lappend members(own) $pin
            if {[string match u_dac_out.dac_port_* $name]} { lappend members(dac) $pin }
        }
    }
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || ![get_property [get_property $cell liberty_cell] is_memory]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} { lappend members(memories) $pin }
    }
}

# Measure each group
set clock_of [dict create own clk dac clk tiles clk memories clk apb pclk]
set sink_rows {}
set handle [open $report_dir/insertion_$corner.txt w]
foreach group $groups {
    set clock [dict get $clock_of $group]
    if {![llength $members($group)]} { fail "no clock pins found for group $group of $clock" }
    set delays {}
    foreach pin $members($group) {
        set delay [insertion $pin $clock]
        lappend delays $delay
        puts $handle [format "%-8s %-5s %8.4f %s" $group $clock $delay [get_full_name $pin]]
    }
    set mean [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
    set row [list $group $clock [llength $delays] [tcl::mathfunc::min {*}$delays] $mean [tcl::mathfunc::max {*}$delays]]
    lappend sink_rows $row
    puts [format "clock_tables: %-8s %-4s %6d pins, min %.3f, mean %.3f, max %.3f ns" {*}$row]
}
close $handle

# Measure the budgets' reference pins without derates too
set reference_rows {}
foreach entry $references {
    lassign $entry port pin
    set delay [insertion [get_pins $pin] clk]
    lappend reference_rows [list $port $pin $delay]
    puts [format "clock_tables: the budget of %s counts from %s, %.3f ns" $port $pin $delay]
}

# Write the figures
set handle [open $report_dir/figures_$corner.tsv w]
foreach row $sink_rows { puts $handle [join [concat sinks $row] \t] }
foreach row $slack_rows { puts $handle [join [concat slack $row] \t] }
foreach row $reference_rows { puts $handle [join [concat reference $row] \t] }
close $handle
puts "clock_tables: figures in $report_dir/figures_$corner.tsv, every pin in $report_dir/insertion_$corner.txt"
