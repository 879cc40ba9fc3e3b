# Hand-off constraints read back

set check_name check_handoff_sdc
source scripts/check_common.tcl
source scripts/accepted_messages.tcl
source flow/common.tcl
set mode $::env(MODE)

# Take a setting from the environment, else its default
proc setting {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
    return $default
}

set reference [expr {[setting REFERENCE 0] eq "1"}]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set report_dir [setting REPORT_DIR build/checks/handoff_sdc]
set reference_file $report_dir/${level}_$mode.reference
if {$reference} {
    set sdc [need_file constraints/${level}_$mode.sdc]
} else {
    set sdc [need_file [setting SDC $handoff_dir/${level}_$mode.sdc]]
}
set database [last_database $level]
set netlist [need_file [file rootname $database].v]
set spef [need_file $build_dir/${level}_extracted.spef]
set role [expr {$reference ? "the project's constraints" : "hand-off constraints"}]
puts "check_handoff_sdc: $level in $mode with $role $sdc"
puts "check_handoff_sdc: netlist $netlist, parasitics $spef, corners [join $corner_names {, }]"

# Read the timing views of every corner and the netlist
define_corners {*}$corner_names
foreach corner $corner_names {
    read_liberty -corner $corner [need_file [cell_lib $corner]]
    foreach lib [sram_libs $corner] { read_liberty -corner $corner [need_file $lib] }
    if {$level eq "wrangel_rte"} { read_liberty -corner $corner [need_file build/rte_tile/rte_tile_$corner.lib] }
}
read_verilog $netlist
link_design $level

# Read the parasitics at the RC of each corner, as the flow and sign-off time them
# The scaled copies are written beside the file read, so it is read through a link in a scratch folder of its own.
close [file tempfile scratch]
file delete $scratch
file mkdir $scratch
file link -symbolic $scratch/[file tail $spef] [file normalize $spef]
read_corner_spefs $scratch/[file tail $spef] $corner_names
file delete -force $scratch

# Note every query that matches nothing and every file sourced while the hand-off file is read
set unmatched {}
set sourced {}
if {!$reference} {
    namespace eval original {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
            all_clocks all_registers} {
        if {[info commands ::$command] eq ""} continue
        rename ::$command ::original::$command
        proc ::$command {args} [string map [list @ $command] {
            set result [uplevel 1 [list ::original::@ {*}$args]]
            if {![llength $result]} { lappend ::unmatched [concat @ $args] }
            return $result
        }]
    }
    rename ::source ::original::source
    proc ::source {args} {
        lappend ::sourced [lindex $args end]
        uplevel 1 [list ::original::source {*}$args]
    }
}

# Read the constraints, the project's as sign-off does and the hand-off file alone
if {$reference} { set ::clock_tree_built 1 }
set read_messages ""
if {[catch { tee -variable read_messages -quiet [list read_sdc $sdc] } error]} {
    puts -nonewline $read_messages
    fail "reading $sdc stopped: $error"
}
puts -nonewline $read_messages
if {!$reference} {
    rename ::source {}
    rename ::original::source ::source
}

# Time setup at the slow corner and hold at the fast one
# The first update's messages are kept, since some concern the tile's timing model and come with either file.
set setup_slack [tee -variable timing_messages -quiet {worst_slack -max -scene slow}]
puts -nonewline $timing_messages
set hold_slack [worst_slack -min -scene fast]
set pattern {^.*(?:WARNING|ERROR|not found|does nothing).*$}
set read_complaints [drop_accepted [regexp -all -inline -line $pattern $read_messages] check_handoff_sdc]
set timing_complaints [regexp -all -inline -line $pattern $timing_messages]
puts [format "check_handoff_sdc: setup slack %.4f ns at slow, hold slack %.4f ns at fast" $setup_slack $hold_slack]

# Keep the project's figures and messages for the hand-off file's run
if {$reference} {
    file mkdir $report_dir
    set handle [open $reference_file w]
    puts $handle [list inputs [file mtime $netlist] [file mtime $spef]]
    puts $handle [list setup_slow $setup_slack]
    puts $handle [list hold_fast $hold_slack]
    foreach message [concat $read_complaints $timing_complaints] { puts $handle [list message $message] }
    close $handle
    puts "check_handoff_sdc: project's figures in $reference_file"
    exit 0
}

# Take the figures of the project's constraints
set handle [open [need_file $reference_file]]
set expected_messages {}
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line key value
    switch -- $key {
        inputs { set expected_inputs [lrange $line 1 end] }
        setup_slow { set expected_setup $value }
        hold_fast { set expected_hold $value }
        message { lappend expected_messages $value }
    }
}
close $handle
if {![info exists expected_setup] || ![info exists expected_hold]} { fail "$reference_file holds no slacks" }
if {![info exists expected_inputs] || $expected_inputs ne [list [file mtime $netlist] [file mtime $spef]]} {
    fail "$reference_file was written for another netlist or parasitics"
}

# Collect the faults
set problems {}
foreach message $read_complaints { lappend problems "read: $message" }
foreach query $unmatched { lappend problems "unmatched: $query matches nothing" }
foreach path $sourced { lappend problems "sourced: the file sources $path" }

# Match the first update's messages with the project's
# The timer names the tile pins that case analysis ties at its first update, which the project's constraints reach
# before their last case analysis, so a message of that update is matched without its list of names.
set expected_kinds [lmap message $expected_messages { regsub {:\s.*$} $message "" }]
foreach message $timing_complaints {
    if {[regsub {:\s.*$} $message ""] in $expected_kinds} {
        puts "check_handoff_sdc: note, the project's constraints give this kind too: $message"
    } else {
        lappend problems "timing: $message"
    }
}

# Compare the slacks
set comparisons [list setup slow $setup_slack $expected_setup hold fast $hold_slack $expected_hold]
foreach {check corner value expected} $comparisons {
    if {abs($value - $expected) > 0.001} {
        lappend problems [format "%s: worst slack %.4f ns at %s, %.4f ns with the project's constraints" \
            $check $value $corner $expected]
    }
}

# Report
set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
set difference [expr {1000 * max(abs($setup_slack - $expected_setup), abs($hold_slack - $expected_hold))}]
set header [format "%-12s %-8s %10s %10s %10s %10s %8s  %s" level mode "setup ns" project "hold ns" project "diff ps" \
    status]
set summary [format "%-12s %-8s %10.4f %10.4f %10.4f %10.4f %8.2f  %s" $level $mode $setup_slack $expected_setup \
    $hold_slack $expected_hold $difference $status]
file mkdir $report_dir
set handle [open $report_dir/${level}_$mode.row w]
puts $handle $header\n$summary
close $handle
puts $header
puts $summary
if {[llength $problems]} {
    foreach problem $problems { puts "FAIL  $problem" }
    fail "[llength $problems] faults in $sdc"
}
puts "check_handoff_sdc: PASS, $level in $mode"
