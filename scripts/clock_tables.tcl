# Clock and DAC port tables

set check_name clock_tables
source scripts/check_common.tcl
source flow/settings/common.tcl
set corner $::env(CORNER)
if {$corner ni $corner_names} { fail "no corner '$corner', only [join $corner_names {, }]" }
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports/clock_tables"}]

set sdc [input SDC constraints/wrangel_rte_func.sdc]
puts "clock_tables: wrangel_rte with its tiles at $corner, constraints $sdc"
source scripts/flat_macro.tcl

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
