# Clock tree report

set check_name check_clock_tree
source scripts/check_common.tcl
source flow/settings/common.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
source flow/settings/$level.tcl
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/clock_tree"}]
set database [last_database $level]
set sdc [need_file [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/${level}_$mode.sdc"}]]
puts "check_clock_tree: $level at $corner in $mode, $database with $sdc"

# Record the clock-path slew limits while the constraints are read
# A limit on a clock without -clock_path or -data_path holds for both, as in SDC.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limit
    set flags [lsearch -all -inline -glob $args -*]
    set values [lsearch -all -inline -not -glob $args -*]
    lassign $values limit objects
    if {"-data_path" ni $flags || "-clock_path" in $flags} {
        foreach object $objects {
            if {[catch {get_property $object period}]} continue
            set name [get_property $object name]
            if {![info exists clock_slew_limit($name)] || $limit < $clock_slew_limit($name)} { set clock_slew_limit($name) $limit }
        }
    }
    sdc_set_max_transition {*}$args
}

# Open the layout at the corner, with the mode's constraints
read_db $database
read_liberty [need_file [cell_lib $corner]]
foreach lib [sram_libs $corner] { read_liberty [need_file $lib] }
if {$level eq "wrangel_rte"} { read_liberty [need_file build/rte_tile/rte_tile_$corner.lib] }
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Take the wires from extraction once the layout is routed, else estimate them from the placement
# The kit's extraction rules hold one process corner, so every corner sees the same wires.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    file mkdir $report_dir
    set spef $report_dir/${level}_${corner}_$mode.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts "check_clock_tree: wires extracted from the routed layout"
} else {
    estimate_parasitics -placement
    puts "check_clock_tree: wires estimated from the placement"
}

# Find the ports that drive registers or are driven by them
# Clock and reset ports reach every register of their domain, so they are left out.
set handle [open [need_file [expr {$level eq "wrangel_rte" ? "design.json" : "designs/$level.json"}]]]
set design [read $handle]
close $handle
set resets {}
if {[regexp {"reset":\s*\{[^\}]*"port":\s*"([^"]+)"} $design -> port]} { lappend resets $port }
if {[regexp {"more_resets":\s*\[([^\]]*)\]} $design -> more]} {
    foreach {match port} [regexp -all -inline {"port":\s*"([^"]+)"} $more] { lappend resets $port }
}
if {![llength $resets]} { fail "the design description names no reset port" }
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $resets $clock_ports]} { lappend inputs $port }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {[catch {get_full_name [get_property $pin instance]} inst_name] || $inst_name eq ""} continue
    dict set port_registers $inst_name 1
}

# Insertion delay of a clock pin, late and early, from the clock's edge at its port
proc insertion {pin source} {
    return [list [expr {[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}] \
        [expr {[get_property $pin arrival_min_rise] - [get_property $source arrival_min_rise]}]]
}

# Summarize a group of clock pins: count, insertion early minimum, late mean and maximum, skew
proc summary {delays} {
    if {![llength $delays]} { return {0 - - - - -} }
    set late [lmap entry $delays { lindex $entry 0 }]
    set early [lmap entry $delays { lindex $entry 1 }]
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
    return [list [llength $delays] [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f $mean] [format %.3f $late_max] \
        [format %.3f [expr {$late_max - $late_min}]] [format %.3f [expr {$late_max - [tcl::mathfunc::min {*}$early]}]]]
}

# Measure each clock
set rows {}
set slew_rows {}
set problems {}
set buffers 0
set gates 0
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set source [lindex [get_property $clock sources] 0]

    # Walk the clock network from its port
    set groups [dict create registers {} ports {} macros {}]
    set network [get_fanout -from $source -flat]
    set worst_slew 0.0
    set worst_pin none
    set over 0
    foreach pin $network {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {[info exists clock_slew_limit($name)] && $slew > $clock_slew_limit($name)} {
            incr over
            lappend problems [format "%s: slew %.4f ns at %s, limit %.4f ns" $name $slew [get_full_name $pin] $clock_slew_limit($name)]
        }
        if {[get_property $pin direction] ne "input"} continue
        set inst_name [get_full_name [get_property $pin instance]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict lappend groups macros [insertion $pin $source]
        } elseif {[string match *lgcp* [$master getName]]} {
            incr gates
        } elseif {[$master isSequential]} {
            set delay [insertion $pin $source]
            dict lappend groups registers $delay
            if {[dict exists $port_registers $inst_name]} { dict lappend groups ports $delay }
        } else {
            incr buffers
        }
    }
    foreach group {registers ports macros} {
        lappend rows [list $name $group {*}[summary [dict get $groups $group]]]
    }
    set limit [expr {[info exists clock_slew_limit($name)] ? [format %.3f $clock_slew_limit($name)] : "none"}]
    lappend slew_rows [list $name [llength $network] [format %.3f $worst_slew] $worst_pin $limit $over]
}

# Refuse a layout without a tree
if {!$buffers} { fail "$database has no clock tree: no buffer or inverter on a clock net" }

# Report
set lines {}
lappend lines "Clock tree of $level at the $corner corner in $mode mode"
lappend lines "Database $database, constraints $sdc, [expr {$routed ? "extracted" : "estimated"}] wires"
lappend lines "Buffers and inverters in the trees: $buffers, clock gates: $gates"
lappend lines ""
lappend lines [format "%-6s %-10s %6s %9s %9s %9s %9s %9s" clock sinks count "early min" "late mean" "late max" skew "with OCV"]
foreach row $rows { lappend lines [format "%-6s %-10s %6s %9s %9s %9s %9s %9s" {*}$row] }
lappend lines ""
lappend lines [format "%-6s %6s %9s %9s %6s  %s" clock pins "max slew" limit over "at"]
foreach row $slew_rows {
    lassign $row name pins slew pin limit over
    lappend lines [format "%-6s %6s %9s %9s %6s  %s" $name $pins $slew $limit $over $pin]
}
lappend lines ""
lappend lines "Times in ns: insertion delay from the clock port to the clock pins (rising edge), skew as the late"
lappend lines "maximum less the late minimum, and with OCV less the early minimum. Sinks: the level's own registers,"
lappend lines "those that ports drive or that drive ports, and the clock pins of macros."
file mkdir $report_dir
set handle [open $report_dir/${level}_${corner}_$mode.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] { puts "FAIL  $problem" }
    if {[llength $problems] > 20} { puts "FAIL  and [expr {[llength $problems] - 20}] more" }
    fail "[llength $problems] clock tree pins over their slew limit"
}
puts "check_clock_tree: PASS, $level at $corner in $mode"
