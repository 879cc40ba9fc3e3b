# Clock and DAC port tables in reStructuredText

set check_name clock_tables_rst
source scripts/check_common.tcl
source flow/settings/common.tcl
set report_dir [lindex $argv 0]
set signoff_report [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/signoff/wrangel_rte/report.json"}]
set corners {slow typ fast}

# Read each corner's figures
foreach corner $corners {
    set handle [open [need_file $report_dir/figures_$corner.tsv]]
    foreach line [split [read $handle] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            sinks { set sinks($corner,[lindex $fields 1]) [lrange $fields 2 end] }
            slack { set slack($corner,[lindex $fields 1],[lindex $fields 2]) [lindex $fields 3] }
            reference { set reference($corner,[lindex $fields 1]) [lrange $fields 2 3] }
        }
    }
    close $handle
    puts "clock_tables_rst: read $report_dir/figures_$corner.tsv"
}

# Check that every figure was measured
# A missing or unreadable figure stops the tables, so that no cell is left blank or zero.
set groups {own dac tiles memories apb}
set problems {}
foreach corner $corners {
    foreach group $groups {
        if {![info exists sinks($corner,$group)]} {
            lappend problems "no insertion delay of group $group at $corner"
            continue
        }
        lassign $sinks($corner,$group) clock count low mean high
        if {![string is integer -strict $count] || $count <= 0} { lappend problems "group $group at $corner has $count pins" }
        foreach value [list $low $mean $high] {
            if {![string is double -strict $value]} { lappend problems "group $group at $corner has the figure '$value'" }
        }
    }
    foreach group {inputs outputs} {
        foreach check {setup hold} {
            if {![info exists slack($corner,$group,$check)] || ![string is double -strict $slack($corner,$group,$check)]} {
                lappend problems "no $check slack of the DAC $group at $corner"
            }
        }
    }
    foreach port {dac_frame dac_strobe} {
        if {![info exists reference($corner,$port)] || ![string is double -strict [lindex $reference($corner,$port) 1]]} {
            lappend problems "no reference pin of the budget of $port at $corner"
        }
    }
}
foreach group $groups {
    set counts {}
    foreach corner $corners {
        if {[info exists sinks($corner,$group)]} { lappend counts [lindex $sinks($corner,$group) 1] }
    }
    set counts [lsort -unique $counts]
    if {[llength $counts] > 1} { lappend problems "group $group has [join $counts {, }] pins at the corners" }
}
if {[llength $problems]} {
    foreach problem $problems { puts "FAIL  $problem" }
    fail "[llength $problems] of the figures in $report_dir are missing or unreadable"
}

# Format numbers
proc ns {value} { format %.3f $value }
proc thousands {count} {
    set text ""
    while {$count >= 1000} {
        set text ,[format %03d [expr {$count % 1000}]]$text
        set count [expr {$count / 1000}]
    }
    return $count$text
}
proc row {cells} {
    set lines [list "   * - [lindex $cells 0]"]
    foreach cell [lrange $cells 1 end] { lappend lines "     - $cell" }
    return [join $lines \n]
}
proc table {header rows} {
    set lines [list ".. list-table::" "   :header-rows: 1" "" [row $header]]
    foreach cells $rows { lappend lines [row $cells] }
    return [join $lines \n]
}

# Tabulate the insertion delays
set names [dict create \
    own "The macro's own registers" \
    dac "DAC port registers (``u_dac_out.dac_port_*``)" \
    tiles "The tiles' registers" \
    memories "Memory clock pins" \
    apb "APB slave registers"]
set bold {own apb}
proc spread {corner group} {
    global sinks bold
    lassign $sinks($corner,$group) clock count low mean high
    set mean [ns $mean]
    if {$group in $bold} { set mean "**$mean**" }
    return "[ns $low], $mean, [ns $high]"
}
set rows {}
set typical_rows {}
foreach group $groups {
    lassign $sinks(slow,$group) clock count
    set start [list "``$clock``" [dict get $names $group] [thousands $count]]
    lappend rows [concat $start [list [spread slow $group] [spread fast $group]]]
    lappend typical_rows [concat $start [list [spread typ $group]]]
}
set insertion [table {Clock Sinks Count "Slow: min, mean, max (ns)" "Fast: min, mean, max (ns)"} $rows]
set typical [table {Clock Sinks Count "Typical: min, mean, max (ns)"} $typical_rows]

# Tabulate the DAC slack
set rows {}
foreach {group ports check side} {
    inputs "``dac_frame``, ``dac_mute``" setup late
    inputs "``dac_frame``, ``dac_mute``" hold early
    outputs "``dac_data``, ``dac_strobe``" setup early
    outputs "``dac_data``, ``dac_strobe``" hold late
} {
    lappend rows [list $ports [string totitle $check] {*}[lmap corner $corners { ns $slack($corner,$group,$check) }] $side]
}
set dac [table {"DAC ports" Check "Slow (ns)" "Typical (ns)" "Fast (ns)" "Used up by a serializer clock that is"} $rows]

# Write the tables
foreach {name text} [list clock_insertion.rst $insertion clock_insertion_typ.rst $typical dac_slack.rst $dac] {
    set handle [open $report_dir/$name w]
    puts $handle $text
    close $handle
    puts "clock_tables_rst: wrote $report_dir/$name"
}

# Compare the means with sign-off's clock arrival, and give the pin that the DAC budgets count from
set lines {}
if {[file readable $signoff_report]} {
    package require json
    set handle [open $signoff_report]
    set figures [dict get [json::json2dict [read $handle]] figures]
    close $handle
    lappend lines "Mean insertion delay against sign-off's clock arrival (func mode, $signoff_report), in ns"
    foreach corner $corners {
        foreach {group clock} {own clk apb pclk} {
            set key clock_arrival_${clock}_func_$corner_suffix($corner)_ns
            set mean [lindex $sinks($corner,$group) 3]
            if {[dict exists $figures $key]} {
                set theirs [dict get $figures $key]
                lappend lines [format "  %-4s %-4s here %.4f  sign-off %.4f  difference %+.2f ps" $corner $clock $mean \
                    $theirs [expr {($mean - $theirs) * 1e3}]]
            } else {
                lappend lines [format "  %-4s %-4s here %.4f  sign-off gives no %s" $corner $clock $mean $key]
            }
        }
    }
} else {
    lappend lines "No sign-off report at $signoff_report to compare the means with"
}
lappend lines "" "Register pin that the DAC budgets count from, its insertion delay and its distance from the macro's own mean (ns)"
foreach corner $corners {
    foreach port {dac_frame dac_strobe} {
        lassign $reference($corner,$port) pin delay
        lappend lines [format "  %-4s %-10s %.3f  %+.3f  %s" $corner $port $delay \
            [expr {$delay - [lindex $sinks($corner,own) 3]}] $pin]
    }
}
set handle [open $report_dir/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "clock_tables_rst: PASS, tables in $report_dir"
