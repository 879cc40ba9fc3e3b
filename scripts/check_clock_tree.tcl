# Clock tree report

set check_name check_clock_tree
source scripts/check_common.tcl
source flow/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/clock_tree"}]
set database [last_database $level]
set sdc [need_file [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/${level}_$mode.sdc"}]]
if {$corner ni $corner_names} { fail "no corner '$corner', only [join $corner_names {, }]" }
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

# Open the layout at every corner, with the mode's constraints
# The stage table compares the corners, so all of them are timed in one session.
set corner_names [lsort -command {apply {{a b} { expr {[lsearch {slow typ fast} $a] - [lsearch {slow typ fast} $b]} }}} $corner_names]
define_corners {*}$corner_names
foreach name $corner_names {
    read_liberty -corner $name [need_file [cell_lib $name]]
    foreach lib [sram_libs $name] { read_liberty -corner $name [need_file $lib] }
    if {$level eq "wrangel_rte"} { read_liberty -corner $name [need_file build/rte_tile/rte_tile_$name.lib] }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Take the wires from extraction once the layout is routed, else estimate them from the placement
# Extracted capacitance is scaled to each corner, as the flow and sign-off time it.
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
    read_corner_spefs $spef $corner_names
    foreach name [concat [list {}] $corner_names] { file delete [file rootname $spef][expr {$name eq "" ? "" : "_$name"}].spef }
    puts "check_clock_tree: wires extracted from the routed layout"
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set routed global
    puts "check_clock_tree: wires estimated from the global routes"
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

# Arrival of a clock's rising edge at a pin in a scene, early and late
proc arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "($clock ^) "
    foreach line [split $text \n] {
        if {[string first $head $line] != 0} continue
        foreach edge {r f} {
            if {[regexp "$edge (-?\[0-9]\[0-9.e+-]*):(-?\[0-9]\[0-9.e+-]*)" $line -> early late]} { return [list $early $late] }
        }
    }
    fail "no arrival of $clock at [get_full_name $pin] in $scene"
}

# Slowest edge at a pin in a scene
proc slew {pin scene} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set scenes [list [sta::find_scene $scene]]
    return [expr {max([sta::Vertex_slew_scenes_string $vertex rise $scenes max 0 6],
        [sta::Vertex_slew_scenes_string $vertex fall $scenes max 0 6])}]
}

# Summarize a group of insertion delays: count, early minimum, late mean and maximum, skew
proc summary {delays} {
    if {![llength $delays]} { return {0 - - - - -} }
    set late [lmap entry $delays { lindex $entry 1 }]
    set early [lmap entry $delays { lindex $entry 0 }]
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
    return [list [llength $delays] [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f $mean] [format %.3f $late_max] \
        [format %.3f [expr {$late_max - $late_min}]] [format %.3f [expr {$late_max - [tcl::mathfunc::min {*}$early]}]]]
}

# Late arrival of a clock's rising edge at a pin in each corner, from the clock's port
proc late_arrivals {pin clock origins} {
    global corner_names
    return [lmap name $corner_names origin $origins { expr {[lindex [arrival $pin $clock $name] 1] - $origin} }]
}

# Place of an instance or port, in microns
proc place_of {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Manhattan distance between two places
proc distance {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Mean of a list
proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0} }

# Rectilinear spanning length of a list of places, an estimate of a net's wire
proc spanning_length {places} {
    set reached [list [lindex $places 0]]
    set left [lrange $places 1 end]
    set length 0.0
    while {[llength $left]} {
        set best 1e12
        set best_index 0
        foreach place $left index [lsearch -all $left *] {
            foreach near $reached {
                set gap [distance $place $near]
                if {$gap < $best} {
                    set best $gap
                    set best_index $index
                }
            }
        }
        set length [expr {$length + $best}]
        lappend reached [lindex $left $best_index]
        set left [lreplace $left $best_index $best_index]
    }
    return $length
}

# Stage table, gates and the tree's own limits for one clock; returns report lines and adds to the problems
# A repeater is a tree buffer whose output drives one cell. Slew calls for it when the wire that its driver would
# carry without it, from the last cell of the chain that stays, is longer than that cell's reach in clock_reach.
# Balance calls for it when its registers' mean arrival lies less than half its own delay after the latest arrival
# that any register would have without the repeaters that slew does not call for.
proc clock_tree_stages {clock} {
    global block corner_names gate_slack clock_reach clock_insertion_limit problems
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set origins [lmap name $corner_names { lindex [arrival $source $clock $name] 1 }]
    set slow [lsearch $corner_names slow]
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} { return [list "Clock $clock starts at a pin, not a port: its tree is not read"] }

    # Walk the tree from the port through buffers, inverters and gates
    set cells [dict create]
    set registers [dict create]
    set order {}
    if {[catch {clock_tree_walk [$bterm getNet]} loads]} { fail $loads }
    foreach load $loads {
        lassign $load kind inst iterm parent stage output
        set pin [sta::db_to_sta_pin $iterm]
        set inst_name [$inst getName]
        if {$kind eq "sink"} {
            dict set registers $inst_name [dict create parent $parent pin $pin]
            lappend direct($parent) $inst_name
            lappend load_places($parent) [place_of $inst]
            lappend load_pins($parent) $pin
            if {$parent ne "port"} { dict set cells $parent fanout [expr {[dict get $cells $parent fanout] + 1}] }
            continue
        }
        dict set cells $inst_name [dict create parent $parent stage $stage kind $kind \
            master [[$inst getMaster] getName] input $pin output [sta::db_to_sta_pin $output] place [place_of $inst] \
            fanout 0 children {}]
        if {$parent ne "port"} {
            dict set cells $parent fanout [expr {[dict get $cells $parent fanout] + 1}]
            dict set cells $parent children [concat [dict get $cells $parent children] [list $inst_name]]
        }
        lappend order $inst_name
        lappend load_places($parent) [place_of $inst]
        lappend load_pins($parent) $pin
    }
    if {![dict size $cells]} { return [list "Clock $clock has no tree"] }

    # Time every cell's output and every register's clock pin
    dict for {inst_name entry} $cells {
        dict set cells $inst_name arrival [late_arrivals [dict get $entry output] $clock $origins]
        dict set cells $inst_name input_arrival [late_arrivals [dict get $entry input] $clock $origins]
    }
    set register_arrivals {}
    dict for {inst_name entry} $registers {
        set times [late_arrivals [dict get $entry pin] $clock $origins]
        dict set registers $inst_name arrival $times
        lappend register_arrivals $times
    }

    # Tabulate the stages
    set lines {}
    lappend lines "Stages of $clock from its port: cells, those that drive one cell, fanout, spanning wire of the output nets (total"
    lappend lines "and longest, um), worst slew at their loads at the slow corner and mean late arrival at the outputs without derates (ns)"
    lappend lines [format "%-5s %5s %4s %-16s %7s %5s %6s %s  %s" stage cells one fanout wire long slew \
        [join [lmap name $corner_names { format %6s $name }] ""] sizes]
    set deepest [tcl::mathfunc::max {*}[lmap {inst_name entry} $cells { dict get $entry stage }]]
    for {set stage 1} {$stage <= $deepest} {incr stage} {
        set members [lmap {inst_name entry} $cells { expr {[dict get $entry stage] == $stage ? $inst_name : ""} }]
        set members [lsearch -all -inline -not $members {}]
        set fanouts [lmap inst_name $members { dict get $cells $inst_name fanout }]
        set single [llength [lsearch -all $fanouts 1]]
        set most [tcl::mathfunc::max {*}$fanouts]
        set sizes [dict create]
        foreach inst_name $members { dict incr sizes [regsub {^sg13g2_} [dict get $cells $inst_name master] {}] }
        set size_text [join [lmap {size count} [lsort -stride 2 -index 0 $sizes] { string cat $size ":" $count }] " "]
        set fanout_text [format "%d-%d, mean %.1f" [tcl::mathfunc::min {*}$fanouts] $most [mean $fanouts]]
        set means [lmap index [lsearch -all $corner_names *] {
            format %6.3f [mean [lmap inst_name $members { lindex [dict get $cells $inst_name arrival] $index }]] }]
        set wires [lmap inst_name $members { spanning_length [concat [list [dict get $cells $inst_name place]] $load_places($inst_name)] }]
        set worst 0.0
        foreach inst_name $members {
            foreach pin $load_pins($inst_name) { set worst [expr {max($worst, [slew $pin slow])}] }
        }
        lappend lines [format "%-5s %5d %4d %-16s %7.0f %5.0f %6.3f %s  %s" $stage [llength $members] $single $fanout_text \
            [tcl::mathop::+ {*}$wires] [tcl::mathfunc::max {*}$wires] $worst [join $means ""] $size_text]
    }
    set means [lmap index [lsearch -all $corner_names *] { format %6.3f [mean [lmap times $register_arrivals { lindex $times $index }]] }]
    lappend lines [format "%-5s %5d %4s %-16s %7s %5s %6s %s  %s" pins [llength $register_arrivals] "" "" "" "" "" [join $means ""] "registers and macros"]

    # Give the insertion delay at the registers in each corner
    lappend lines ""
    lappend lines [format "Insertion delay of %s at its %d register and macro pins, late without derates (ns)" $clock [llength $register_arrivals]]
    lappend lines [format "%-8s %7s %7s %7s %7s" corner min mean max spread]
    foreach name $corner_names index [lsearch -all $corner_names *] {
        set times [lmap entry $register_arrivals { lindex $entry $index }]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend lines [format "%-8s %7.3f %7.3f %7.3f %7.3f" $name $low [mean $times] $high [expr {$high - $low}]]
        set insertion($name) [mean $times]
    }

    # Collect the registers below each cell
    foreach inst_name [lreverse $order] {
        set below [expr {[info exists direct($inst_name)] ? $direct($inst_name) : {}}]
        foreach child [dict get $cells $inst_name children] { lappend below {*}$below_cell($child) }
        set below_cell($inst_name) $below
    }

    # Tabulate the gates
    set gate_names [lsearch -all -inline -not [lmap inst_name $order { expr {[dict get $cells $inst_name kind] eq "gate" ? $inst_name : ""} }] {}]
    if {[llength $gate_names]} {
        lappend lines ""
        lappend lines "Clock gates of $clock: stage, registers below, cells below, arrival at the gate's clock and its registers' mean"
        lappend lines "arrival at the slow corner (ns), their difference, and the enable's worst setup slack at slow with derates (ns)"
        foreach inst_name $gate_names {
            set below $below_cell($inst_name)
            set gate_time [lindex [dict get $cells $inst_name input_arrival] $slow]
            set register_mean [mean [lmap register $below { lindex [dict get $registers $register arrival] $slow }]]
            set cells_below 0
            foreach other $order {
                for {set up [dict get $cells $other parent]} {$up ne "port"} {set up [dict get $cells $up parent]} {
                    if {$up eq $inst_name} { incr cells_below; break }
                }
            }
            set sta_name [get_full_name [get_property [dict get $cells $inst_name input] instance]]
            set slack [expr {[dict exists $gate_slack $sta_name] ? [dict get $gate_slack $sta_name] : "-"}]
            lappend lines [format "  %-40s stage %2d %5d registers %4d cells  gate %.3f  registers %.3f  difference %.3f  enable slack %s" \
                $sta_name [dict get $cells $inst_name stage] [llength $below] $cells_below $gate_time $register_mean \
                [expr {$register_mean - $gate_time}] $slack]
        }
    }

    # Judge the tree against the level's own limits
    if {![info exists clock_insertion_limit]} { return $lines }
    set failures {}
    if {$insertion(slow) > $clock_insertion_limit} {
        lappend failures [format "%s: mean insertion delay %.3f ns at the slow corner, limit %.3f ns" $clock $insertion(slow) $clock_insertion_limit]
    }

    # Keep the repeaters that slew calls for, chain by chain from the port
    set repeaters {}
    foreach inst_name $order {
        set entry [dict get $cells $inst_name]
        if {[dict get $entry kind] ne "buffer" || [dict get $entry fanout] != 1} continue
        lappend repeaters $inst_name
        set parent [dict get $entry parent]
        set load [expr {[llength [dict get $entry children]] ? [lindex [dict get $entry children] 0] : ""}]
        if {$load ne ""} {
            set load_place [dict get $cells $load place]
        } else {
            set load_place [place_of [$block findInst [lindex $direct($inst_name) 0]]]
        }
        if {$parent eq "port"} {
            set start port
            set reach 0.0
            set from [place_of $bterm]
            set wire 0.0
        } elseif {[info exists dropped($parent)]} {
            lassign $dropped($parent) start reach wire
            set from [dict get $cells $parent place]
        } else {
            set start $parent
            set master [dict get $cells $parent master]
            if {![dict exists $clock_reach $master]} { fail "clock_reach gives no reach for $master, which drives repeater $inst_name" }
            set reach [dict get $clock_reach $master]
            set from [dict get $cells $parent place]
            set wire 0.0
        }
        set span [expr {$wire + [distance $from [dict get $entry place]] + [distance [dict get $entry place] $load_place]}]
        set delay [expr {[lindex [dict get $entry arrival] $slow] - [lindex [dict get $entry input_arrival] $slow]}]
        if {$span > $reach} {
            set kept($inst_name) [list slew $span $reach $start]
        } else {
            set dropped($inst_name) [list $start $reach [expr {$span - [distance [dict get $entry place] $load_place]}]]
            set padding($inst_name) [list $span $reach $start $delay]
        }
    }

    # Find the latest arrival without the padding, then judge each padding repeater by balance
    set pad_of [dict create]
    foreach inst_name [array names padding] {
        foreach register $below_cell($inst_name) { dict set pad_of $register [expr {([dict exists $pad_of $register] ? [dict get $pad_of $register] : 0.0) + [lindex $padding($inst_name) 3]}] }
    }
    set latest -1e9
    dict for {register entry} $registers {
        set bare [expr {[lindex [dict get $entry arrival] $slow] - ([dict exists $pad_of $register] ? [dict get $pad_of $register] : 0.0)}]
        set latest [expr {max($latest, $bare)}]
    }
    set balance 0
    foreach inst_name [lsort [array names padding]] {
        lassign $padding($inst_name) span reach start delay
        set arrival_mean [mean [lmap register $below_cell($inst_name) { lindex [dict get $registers $register arrival] $slow }]]
        if {$arrival_mean - $latest < $delay / 2.0} {
            incr balance
            continue
        }
        lappend failures [format "%s: repeater %s (%s) is called for neither by slew (%.0f um from %s, reach %.0f um) nor by balance (registers at %.3f ns, latest without padding %.3f ns, own delay %.3f ns)" \
            $clock $inst_name [dict get $cells $inst_name master] $span $start $reach $arrival_mean $latest $delay]
    }
    lappend lines ""
    lappend lines [format "Repeaters of %s: %d, of which slew calls for %d and balance for %d; latest arrival without padding %.3f ns" \
        $clock [llength $repeaters] [array size kept] $balance $latest]
    foreach failure $failures { lappend problems $failure }
    if {![llength $failures]} {
        lappend lines [format "Own limits of %s met: mean insertion %.3f ns at slow against %.3f ns, every repeater called for" $clock $insertion(slow) $clock_insertion_limit]
    }
    return $lines
}

# Measure each clock at the corner, with the mode's derates
set rows {}
set slew_rows {}
set problems {}
set buffers 0
set gates 0
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set source [lindex [get_property $clock sources] 0]
    set origin [arrival $source $name $corner]

    # Walk the clock network from its port
    set groups [dict create registers {} ports {} macros {}]
    set network [get_fanout -from $source -flat]
    set worst_slew 0.0
    set worst_pin none
    set over 0
    foreach pin $network {
        set pin_slew [slew $pin $corner]
        if {$pin_slew > $worst_slew} {
            set worst_slew $pin_slew
            set worst_pin [get_full_name $pin]
        }
        if {[info exists clock_slew_limit($name)] && $pin_slew > $clock_slew_limit($name)} {
            incr over
            lappend problems [format "%s: slew %.4f ns at %s, limit %.4f ns" $name $pin_slew [get_full_name $pin] $clock_slew_limit($name)]
        }
        if {[get_property $pin direction] ne "input"} continue
        set inst_name [get_full_name [get_property $pin instance]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set group macros
        } elseif {[get_property [get_property $pin instance] is_clock_gate]} {
            incr gates
            continue
        } elseif {[$master isSequential]} {
            set group registers
        } else {
            incr buffers
            continue
        }
        set delay [lmap time [arrival $pin $name $corner] base $origin { expr {$time - $base} }]
        dict lappend groups $group $delay
        if {$group eq "registers" && [dict exists $port_registers $inst_name]} { dict lappend groups ports $delay }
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
lappend lines "Database $database, constraints $sdc, [dict get {1 extracted global "global-route estimated" 0 "placement estimated"} $routed] wires"
lappend lines "Buffers and inverters in the trees: $buffers, clock gates: $gates"
lappend lines ""
lappend lines [format "%-6s %-10s %6s %9s %9s %9s %9s %9s" clock sinks count "early min" "late mean" "late max" skew "with OCV"]
foreach row $rows { lappend lines [format "%-6s %-10s %6s %9s %9s %9s %9s %9s" {*}$row] }
lappend lines ""
lappend lines [format "%-6s %6s %9s %9s %6s  %s" clock pins "max slew" limit over "at"]
foreach row $slew_rows {
    lassign $row name pins pin_slew pin limit over
    lappend lines [format "%-6s %6s %9s %9s %6s  %s" $name $pins $pin_slew $limit $over $pin]
}
lappend lines ""
lappend lines "Times in ns: insertion delay from the clock port to the clock pins (rising edge), skew as the late"
lappend lines "maximum less the late minimum, and with OCV less the early minimum. Sinks: the level's own registers,"
lappend lines "those that ports drive or that drive ports, and the clock pins of macros."

# Measure gate enables with the mode's derates, before the tree is read without them
# A gate's enable is launched by a register at the full insertion delay and captured at the gate's own, earlier
# clock, so its setup slack shows what the gate's place in the tree costs.
set gate_slack [dict create]
foreach cell [get_cells -quiet -filter "is_clock_gate == 1" *] {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        with_output_to_variable text { report_checks -to $pin -path_delay max -scenes slow -format end -digits 6 }
        if {[regexp -line {^\S+\s+\([^)]+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    dict set gate_slack [get_full_name $cell] [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

# Read each clock's tree stage by stage
# The stage table and the tree's own limits take late arrivals without the derates, at every corner.
unset_timing_derate
set tree_lines {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    lappend tree_lines {*}[clock_tree_stages $name]
}
lappend lines "" {*}$tree_lines

file mkdir $report_dir
set handle [open $report_dir/${level}_${corner}_$mode.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $problems]} {
    foreach problem [lrange $problems 0 39] { puts "FAIL  $problem" }
    if {[llength $problems] > 40} { puts "FAIL  and [expr {[llength $problems] - 40}] more" }
    fail "[llength $problems] problems in the clock trees"
}
puts "check_clock_tree: PASS, $level at $corner in $mode"
