# Hand-off constraints

set check_name handoff_sdc
source scripts/check_common.tcl
source flow/common.tcl
source scripts/accepted_messages.tcl
set mode $::env(MODE)
set handoff_dir build/handoff
if {[info exists ::env(HANDOFF_DIR)] && $::env(HANDOFF_DIR) ne ""} { set handoff_dir $::env(HANDOFF_DIR) }
set sdc [need_file constraints/${level}_$mode.sdc]
set database [last_database $level]
set spef [need_file $build_dir/${level}_extracted.spef]
set output $handoff_dir/${level}_$mode.sdc
puts "handoff_sdc: $level in $mode from $sdc on $database with $spef"

# Open the finished layout at every corner
read_views $corner_names
read_db $database

# Read its parasitics at the RC of each corner, as the flow and sign-off time it
# The scaled copies are written beside the file read, so it is read through a link in a scratch folder of its own.
close [file tempfile scratch]
file delete $scratch
file mkdir $scratch
file link -symbolic $scratch/[file tail $spef] [file normalize $spef]
read_corner_spefs $scratch/[file tail $spef] $corner_names
file delete -force $scratch

# List the constraint commands and the queries to record
set constraint_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check
    set_timing_derate set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_input_delay set_output_delay set_false_path
    set_max_delay set_min_delay set_multicycle_path set_disable_timing set_data_check set_max_time_borrow
    set_min_pulse_width set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_ideal_network
    set_ideal_latency set_ideal_transition set_operating_conditions set_wire_load_model set_wire_load_mode
    set_resistance set_max_area set_units group_path}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
    all_clocks all_registers}

# Record each command with its arguments evaluated and its place in the source
# Queries made inside the arrival helper are its own, so nothing is recorded while it runs.
namespace eval record {
    variable entries {}
    variable queries
    array set queries {}
    variable inside_helper 0
    variable problems {}
    variable notes {}
    variable files {}
}
namespace eval record::original {}
namespace eval record::helper {}

# Note a problem, to be told once the read is over
# The read's output is captured, so a message given during it would be lost.
proc record::problem {message} {
    variable problems
    lappend problems $message
}

# Give the place of a command from its frame
proc record::place {frame} {
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
        problem "cannot place '[dict get $frame cmd]' in a constraint file"
        return {"" 0}
    }
    return [list [file normalize [dict get $frame file]] [dict get $frame line]]
}

# Name a list of objects by a query that finds them again
proc record::objects {handles} {
    set types [lsort -unique [lmap handle $handles { regsub {^_[0-9a-f]+_p_} $handle {} }]]
    if {[llength $types] != 1} {
        problem "cannot name objects of mixed types: $types"
        return [list $handles]
    }
    switch -- $types {
        Port { set query get_ports }
        Pin { set query get_pins }
        Instance { set query get_cells }
        Net { set query get_nets }
        Clock { set query get_clocks }
        LibertyCell { set query get_lib_cells }
        LibertyPort { set query get_lib_pins }
        default {
            problem "cannot name objects of type $types"
            return [list $handles]
        }
    }
    set names [lmap handle $handles { expr {$types eq "Clock" ? [get_name $handle] : [get_full_name $handle]} }]
    if {[llength $names] == 1} { set names [lindex $names 0] }
    return "\[[list $query $names]\]"
}

# Give one argument as the query that made it, as objects named afresh, or as its value
proc record::word {argument} {
    variable queries
    if {[info exists queries($argument)]} { return $queries($argument) }
    if {[llength $argument] && [regexp {^(\s*_[0-9a-f]+_p_[A-Za-z]+)+\s*$} $argument]} { return [objects $argument] }
    return [list $argument]
}

proc record::command {command arguments frame} {
    variable entries
    set words [list $command]
    foreach argument $arguments { lappend words [word $argument] }
    lappend entries [list command {*}[place $frame] [join $words " "]]
}

proc record::query {command arguments result} {
    variable queries
    set words [list $command]
    foreach argument $arguments { lappend words [regsub -all {\s+} [string trim $argument] " "] }
    set text "\[[join [lmap word $words { list $word }] " "]\]"
    if {![llength $result]} {
        problem "$text matches nothing"
    } else {
        set queries($result) $text
    }
}

# State the clock arrival that the helper gives, and where the port budgets count from
# The helper times the layout, and the timer's messages on that first update concern the layout and the tile's timing
# model rather than the constraints, so they are kept apart as notes.
proc record::arrival {clock frame} {
    variable entries
    variable inside_helper
    variable notes
    global corner_names
    incr inside_helper
    try {
        set words [tee -variable messages -quiet [list ::record::helper::at_mean_arrival $clock]]
        lappend notes {*}[split [string trim $messages] \n]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} {
            problem "the arrival of $clock gives no reference pin, so its clock is ideal"
            return $words
        }
        set pin [lindex $words $index+1]
        set name [get_full_name $pin]
        set figures {}
        foreach corner $corner_names {
            set mean [mean_clock_arrival $clock $corner]
            with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                problem "no rising arrival of $clock at $name at the $corner corner"
                return $words
            }
            lappend figures [format "%s %.3f and %.3f" $corner $mean [expr {($early + $late) / 2}]]
        }
    } finally {
        incr inside_helper -1
    }
    set text "Budgets on $clock count from its arrival at $name, the register pin nearest the mean arrival of $clock\
        at its registers at every corner (mean and this pin's, in ns: [join $figures {, }])."
    lappend entries [list arrival {*}[place $frame] $text]
    return $words
}

# Take over the arrival helper each time a constraint file sources it
proc record::adopt_helper {} {
    if {[info procs ::at_mean_arrival] eq "" || [string match *::record::arrival* [info body ::at_mean_arrival]]} return
    rename ::at_mean_arrival ::record::helper::at_mean_arrival
    proc ::at_mean_arrival {clock} { ::record::arrival $clock [info frame -1] }
}

foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::record::original::$command
    proc ::$command {args} [string map [list @ $command] {
        if {!$::record::inside_helper} { ::record::command @ $args [info frame -1] }
        uplevel 1 [list ::record::original::@ {*}$args]
    }]
}
foreach command $query_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::record::original::$command
    proc ::$command {args} [string map [list @ $command] {
        set result [uplevel 1 [list ::record::original::@ {*}$args]]
        if {!$::record::inside_helper} { ::record::query @ $args $result }
        return $result
    }]
}
rename ::source ::record::original::source
proc ::source {args} {
    lappend ::record::files [file normalize [lindex $args end]]
    set result [uplevel 1 [list ::record::original::source {*}$args]]
    ::record::adopt_helper
    return $result
}

# Read the mode's constraints as sign-off does
# The timer runs the file that it reads command by command, without line numbers, so it reads a file that sources
# the constraints instead.
set handle [file tempfile reader handoff.sdc]
puts $handle [list source $sdc]
close $handle
set ::clock_tree_built 1
set failed [catch { tee -variable messages -quiet [list read_sdc $reader] } error]
file delete $reader
if {$failed} { fail "reading $sdc stopped: $error" }
puts -nonewline $messages
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|not found|does nothing).*$} $messages]
set complaints [drop_accepted $complaints handoff_sdc]
if {[llength $complaints]} {
    fail "reading $sdc gave [llength $complaints] messages, the first '[lindex $complaints 0]'"
}
foreach note $record::notes { if {$note ne ""} { puts "handoff_sdc: note, on the first timing update: $note" } }
if {[llength $record::problems]} {
    foreach problem $record::problems { puts "FAIL  $problem" }
    fail "[llength $record::problems] problems in $sdc"
}
if {![llength $record::entries]} { fail "$sdc gave no constraint" }
if {![llength [lsearch -all -index 3 -glob $record::entries {set_propagated_clock *}]]} {
    fail "$sdc propagates no clock"
}

# Read a source file once
proc source_lines {path} {
    global source_cache
    if {![info exists source_cache($path)]} {
        set handle [open $path]
        set source_cache($path) [split [read $handle] \n]
        close $handle
    }
    return $source_cache($path)
}

# Find the last line of a command
proc command_end {lines line} {
    set text ""
    for {set number $line} {$number <= [llength $lines]} {incr number} {
        append text [lindex $lines $number-1] \n
        if {[info complete $text]} { return $number }
    }
    return [llength $lines]
}

# Refuse a command in the sources that is neither recorded nor plain Tcl, since it would be lost
set known [concat $constraint_commands $query_commands {set source if else elseif foreach}]
set project_root [file normalize [pwd]]
foreach path [lsort -unique $record::files] {
    if {![string match $project_root/* $path]} continue
    set lines [source_lines $path]
    set number 1
    while {$number <= [llength $lines]} {
        set end [command_end $lines $number]
        set text [string trim [join [lrange $lines $number-1 $end-1] \n]]
        if {$text ne "" && ![string match "#*" $text] && ![string match "\}*" $text]} {
            set word [lindex [regexp -inline {^[^\s\[\{]+} $text] 0]
            if {$word ni $known} { fail "$path line $number: '$word' is not a command that is carried over" }
        }
        set number [expr {$end + 1}]
    }
}

# Break a command over lines of at most 118 characters
# Breaks fall between words, after a backslash, or inside a braced list as a plain new line, and never between a
# query and its patterns.
proc fold {text} {
    set lines {}
    set open_braces 0
    set open_brackets 0
    while {[string length $text] > 118} {
        set braces $open_braces
        set brackets $open_brackets
        set cut -1
        for {set index 0} {$index < [string length $text]} {incr index} {
            set char [string index $text $index]
            switch -- $char {
                "\\" { incr index; continue }
                "\{" { incr braces }
                "\}" { incr braces -1 }
                "\[" { if {!$braces} { incr brackets } }
                "\]" { if {!$braces} { incr brackets -1 } }
                " " {
                    if {$index < 5 || ($braces == 0 && $brackets > 0)} continue
                    if {$index + ($braces ? 0 : 2) > 118 && $cut >= 0} break
                    set cut $index
                    set cut_braces $braces
                    set cut_brackets $brackets
                }
            }
        }
        if {$cut < 0} break
        lappend lines [string range $text 0 $cut-1][expr {$cut_braces ? "" : " \\"}]
        set text "    [string range $text $cut+1 end]"
        set open_braces $cut_braces
        set open_brackets $cut_brackets
    }
    lappend lines $text
    return $lines
}

# Break a comment over lines of at most 118 characters
proc fold_comment {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 118} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return $lines
}

# Write the commands in the order they ran, each under the comments that the sources give above it
file mkdir $handoff_dir
set top [file normalize $sdc]
set title [string trim [string range [lindex [source_lines $top] 0] 1 end]]
set corner_list "[join [lrange $corner_names 0 end-1] {, }] and [lindex $corner_names end]"
with_output_to_variable units { report_units }
if {![regexp {time 1(\S+)} $units -> time_unit] || ![regexp {capacitance 1(\S+)} $units -> capacitance_unit]} {
    fail "the timer reports no time or capacitance unit"
}
set out [list "# $title, resolved for integration" ""]
set scales [join [lmap corner $corner_names { string cat "$rc_scale($corner) at $corner" }] ", "]
lappend out {*}[fold_comment "Written from $sdc and the files that it sources, read on the finished layout ($database\
    with $spef, its wire capacitance scaled by $scales) at the $corner_list corners. Every value is resolved, so this\
    file sources nothing and needs no variable. Times are in $time_unit and capacitances in $capacitance_unit, the\
    units of the cell libraries."]
lappend out {*}[fold_comment "The constraints assume propagated clocks on the finished layout, so\
    set_propagated_clock is given unconditionally, and port budgets count from the clock arrival at one register pin\
    of that layout."]
set consumed [dict create $top 1]
set current $top
set count 0
foreach entry $record::entries {
    lassign $entry kind path line content
    set lines [source_lines $path]
    if {![dict exists $consumed $path]} {
        set first [string trim [lindex $lines 0]]
        if {[string match "#*" $first]} { lappend out "" $first }
        dict set consumed $path 1
    }
    set between [lrange $lines [dict get $consumed $path] $line-2]
    set last_blank -1
    for {set index 0} {$index < [llength $between]} {incr index} {
        if {[string trim [lindex $between $index]] eq ""} { set last_blank $index }
    }
    if {$last_blank >= 0 || $path ne $current} { lappend out "" }
    foreach text [lrange $between $last_blank+1 end] {
        if {[regexp {^\s*#} $text]} { lappend out [string trim $text] }
    }
    if {$kind eq "command"} {
        if {[string match "set_propagated_clock *" $content]} {
            lappend out "# Propagate the clocks through the layout's tree, as every budget and check here assumes"
        }
        lappend out {*}[fold $content]
        incr count
    } else {
        lappend out {*}[fold_comment $content]
    }
    dict set consumed $path [command_end $lines $line]
    set current $path
}
set handle [open $output w]
puts $handle [join $out \n]
close $handle

# Report the project's slacks on this layout
set setup_slack [worst_slack -max -scene slow]
set hold_slack [worst_slack -min -scene fast]
set project_files [lsearch -all -inline -glob [lsort -unique $record::files] $project_root/*]
puts [format "handoff_sdc: %d commands from %d files, setup slack %.3f ns at slow, hold slack %.3f ns at fast" \
    $count [llength $project_files] $setup_slack $hold_slack]
puts "handoff_sdc: wrote $output"
