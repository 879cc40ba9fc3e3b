# Flat timing across the hierarchy

set check_name check_flat_timing
source scripts/check_common.tcl
source flow/settings/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/flat_timing"}]

set sdc [need_file constraints/wrangel_rte_$mode.sdc]
puts "check_flat_timing: wrangel_rte with its tiles at $corner in $mode"
set started [clock milliseconds]
source scripts/flat_macro.tcl
set linked [clock milliseconds]

# List the drivers of loaded nets without parasitics, wholly or in part
# The memories' unused read ports drive nets with no load, which extraction skips.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "the timer gave no count of unannotated drivers" }
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {Found \d+ (partially )?unannotated drivers} $line -> part]} {
        set section [expr {$part ne "" ? "partial" : "unannotated"}]
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {[llength $pin] && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} continue
        lappend $section $name
    }
}

# List the unconstrained endpoints
# The timer also lists an input port that drives nothing, which ends no path, so input ports are left out.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set listing 0
foreach line [split $setup_text \n] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        set ports [get_ports -quiet $name]
        if {[llength $ports] && [get_property $ports direction] eq "input"} continue
        lappend unconstrained $name
    } else {
        set listing 0
    }
}

# Time setup and hold, and the worst paths across a tile's edge
set setup_slack [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_slack [worst_slack -min]
set hold_total [total_negative_slack -min]
set edge_pins [get_pins [lmap tile $tiles { string cat $tile /* }]]
with_output_to_variable setup_paths { report_checks -path_delay max -group_path_count 3 -fields {capacitance slew} -digits 3 }
with_output_to_variable hold_paths { report_checks -path_delay min -group_path_count 3 -fields {capacitance slew} -digits 3 }
with_output_to_variable edge_setup { report_checks -path_delay max -through $edge_pins -fields {capacitance slew} -digits 3 }
with_output_to_variable edge_hold { report_checks -path_delay min -through $edge_pins -fields {capacitance slew} -digits 3 }
set timed [clock milliseconds]

# Collect the faults
set problems {}
if {[llength $unannotated] || [llength $partial]} {
    lappend problems "annotation: [llength $unannotated] loaded drivers without parasitics and [llength $partial] with them\
        only in part, among them [lrange [concat $unannotated $partial] 0 4]"
}
if {[llength $unconstrained]} {
    lappend problems "constrained: [llength $unconstrained] unconstrained endpoints, among them [lrange $unconstrained 0 4]"
}
if {$setup_slack < 0} { lappend problems [format "setup: worst slack %.3f ns, total %.3f ns" $setup_slack $setup_total] }
if {$hold_slack < 0} { lappend problems [format "hold: worst slack %.3f ns, total %.3f ns" $hold_slack $hold_total] }

# Report
set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
set header [format "%-8s %-5s %9s %9s %9s %9s %6s %6s %6s  %s" mode corner "setup ws" "setup tns" "hold ws" "hold tns" \
    unann partly uncon status]
set summary [format "%-8s %-5s %9.3f %9.3f %9.3f %9.3f %6d %6d %6d  %s" $mode $corner $setup_slack $setup_total $hold_slack \
    $hold_total [llength $unannotated] [llength $partial] [llength $unconstrained] $status]
set lines {}
lappend lines "Flat timing of wrangel_rte with [llength $tiles] tiles at the $corner corner in $mode mode"
lappend lines "Netlists $top_netlist, $tile_netlist"
lappend lines "Parasitics $top_spef, $tile_spef (each tile)"
lappend lines "Constraints $sdc"
lappend lines [format "Linked and read in %.1f s, timed in %.1f s" [expr {($linked - $started) / 1e3}] \
    [expr {($timed - $linked) / 1e3}]]
lappend lines ""
lappend lines $header $summary
lappend lines ""
lappend lines "Times in ns. Unann: loaded drivers without parasitics, partly: with them only in part,"
lappend lines "uncon: unconstrained endpoints."
foreach {title text} [list "Worst setup paths" $setup_paths "Worst hold paths" $hold_paths \
    "Worst setup paths across a tile's edge" $edge_setup "Worst hold paths across a tile's edge" $edge_hold] {
    lappend lines "" $title "" [string trim $text]
}
if {[llength $unannotated]} { lappend lines "" "Loaded drivers without parasitics" "" {*}$unannotated }
if {[llength $partial]} { lappend lines "" "Loaded drivers with parasitics in part" "" {*}$partial }
if {[llength $unconstrained]} { lappend lines "" "Unconstrained endpoints" "" {*}$unconstrained }
file mkdir $report_dir
set handle [open $report_dir/${mode}_$corner.txt w]
puts $handle [join $lines \n]
close $handle
set handle [open $report_dir/${mode}_$corner.row w]
puts $handle $header\n$summary
close $handle
puts [join [lrange $lines 0 10] \n]
puts "check_flat_timing: report in $report_dir/${mode}_$corner.txt"

if {[llength $problems]} {
    foreach problem $problems { puts "FAIL  $problem" }
    fail "[llength $problems] faults at $corner in $mode"
}
puts "check_flat_timing: PASS, $corner in $mode"
