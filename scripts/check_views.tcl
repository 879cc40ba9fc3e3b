# Timing view check

set check_name check_views
source scripts/check_common.tcl
source flow/settings/common.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set side $::env(SIDE)
set report_dir [expr {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne "" ? $::env(REPORT_DIR) : "build/checks/views"}]
set view [expr {[info exists ::env(VIEW)] && $::env(VIEW) ne "" ? $::env(VIEW) : "build/$level/${level}_$corner.lib"}]
set sdc constraints/${level}_func.sdc
set view_figures $report_dir/${level}_${corner}_view.txt
set row_file $report_dir/${level}_$corner.row
set header [format "%-11s %-6s %-9s %-14s %-5s %-4s %9s %9s %7s  %s" level corner kind port arc edge view netlist diff status]

# Leave a row that says the check stopped, until the comparison replaces it
file mkdir $report_dir
set handle [open $row_file w]
puts $handle "$header\n[format "%-11s %-6s the check stopped before its figures, see its log" $level $corner]"
close $handle

# Arcs to compare: {kind port clock}, and the largest difference allowed, in ps
# Tables are interpolated between the slews at which the view was written, which moves an arc by a few ps. A larger
# difference comes from the view or from the wires that it was timed on.
set tolerance 10.0
if {$level eq "rte_tile"} {
    set arcs {
        {input win_data[0] clk} {input cfg_wdata[0] clk} {input elem_mute[0] clk}
        {output out_i[0] clk} {output cfg_ready clk} {output ref_valid clk}
        {insertion clk clk}
    }
} else {
    set arcs {
        {input stream_i[0] clk} {input dac_frame clk} {input apb_pwdata[0] pclk}
        {output dac_data[0] clk} {output dac_strobe clk} {output apb_prdata[0] pclk}
        {insertion clk clk} {insertion pclk pclk}
    }
}

# Time the paths from a port or to it, edge by edge
# Setup and hold come out as a view gives them: the time that data must arrive before the clock edge at the clock
# port, and stay after it. Clock-to-output is the arrival at the port from that edge.
proc port_figures {kind port clock} {
    set period [get_property [get_clocks $clock] period]
    set figures {}
    foreach edge {rise fall} {
        if {$kind eq "input"} {
            foreach {delay name} {max setup min hold} {
                set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
                    -group_path_count 1]
                if {![llength $ends]} { fail "no $name path from $port ($edge) to $clock" }
                set end [lindex $ends 0]
                set start [get_property [lindex [get_property $end points] 0] arrival]
                set slack [get_property $end slack]
                lappend figures $name $edge [expr {$name eq "setup" ? $period - $slack - $start : $start - $slack}]
            }
        } else {
            foreach {delay name} {max late min early} {
                set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay \
                    -group_path_count 1]
                if {![llength $ends]} { fail "no $name path from $clock to $port ($edge)" }
                lappend figures $name $edge [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
            }
        }
    }
    return $figures
}

# Look up a one-dimensional table of a pin's timing group in a Liberty file, at an input slew
# The timer keeps the clock tree path tables to itself, so they are read from the text and interpolated linearly,
# as the timer does, beyond the last index too.
proc liberty_table {path pin type table slew} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { set start [string first "pin($pin)" $text] }
    if {$start < 0} { fail "$path has no pin $pin" }
    set group [string range $text $start [string first "\n    \}\n" $text $start]]
    set at [string first "timing_type : $type;" $group]
    if {$at < 0} { fail "$path gives $pin no $type" }
    set pattern [string cat $table {\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp -start $at $pattern $group -> template values]} {
        fail "$path gives $pin no $table table for $type"
    }
    set values [split $values ,]
    if {$template eq "scalar"} { return [lindex $values 0] }
    set pattern [string cat {lu_table_template\(} $template {\) \{[^\}]*variable_1 : input_net_transition;[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
        fail "$path has no template $template indexed by input slew"
    }
    set index [split $index ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} { fail "$path: $type of $pin has a malformed table" }
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} { incr i }
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Read the view alone in a fresh session, and refuse any message
if {$side eq "view"} {
    file delete $view_figures
    need_file $view
    puts "check_views: reading $view"
    if {[catch {tee -variable messages -quiet [list read_liberty $view]} error]} {
        puts "FAIL  read: $error"
        fail "$view could not be read"
    }
    set complaints [regexp -all -inline -line {^.*(?:[Ww]arning|[Ee]rror|WARNING|ERROR).*$} $messages]
    if {[llength $complaints]} {
        foreach line [lrange $complaints 0 9] { puts "FAIL  read: $line" }
        fail "[llength $complaints] messages while reading $view"
    }
    set cell [sta::find_liberty_cell $level]
    if {$cell in {"" NULL}} { fail "$view has no cell $level" }
    puts "PASS  read: $view, without a message"

    # Wrap the view in a netlist with the level's own port names, so that the func constraints apply as they stand
    # The timer lists the bits of a bus one by one, so buses are gathered again by name.
    set names {}
    set directions [dict create]
    set indices [dict create]
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set direction [sta::liberty_port_direction $port]
        if {$direction ni {input output}} continue
        set name [get_name $port]
        set index ""
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        if {$name ni $names} { lappend names $name }
        dict set directions $name $direction
        if {$index ne ""} { dict lappend indices $name $index }
    }
    $iterator finish
    set declarations {}
    set connections {}
    foreach name $names {
        set range ""
        if {[dict exists $indices $name]} {
            set bits [dict get $indices $name]
            set range "\[[lindex $bits 0]:[lindex $bits end]\] "
        }
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set wrapper $report_dir/${level}_${corner}_wrapper.v
    set handle [open $wrapper w]
    puts $handle "module ${level}_wrapper ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $level view (\n[join $connections ,\n]\n  );"
    puts $handle "endmodule"
    close $handle

    # Time the wrapper in the func constraints
    # Clock uncertainty is no part of a view, so it is taken out on both sides.
    read_liberty [need_file [cell_lib $corner]]
    read_verilog $wrapper
    link_design ${level}_wrapper
    set ::clock_tree_built 1
    read_sdc [need_file $sdc]
    set_clock_uncertainty 0 [all_clocks]

    # Record the figures of each arc
    set handle [open $view_figures w]
    foreach arc $arcs {
        lassign $arc kind port clock
        if {$kind eq "insertion"} continue
        foreach {name edge value} [port_figures $kind $port $clock] {
            puts $handle [list $kind $port $name $edge $value]
        }
    }

    # Record the insertion delay, which the view gives as a table of the slew at the clock pin, without derates
    unset_timing_derate
    foreach arc $arcs {
        lassign $arc kind port clock
        if {$kind ne "insertion"} continue
        set pin [get_pins view/$port]
        set slew [get_property $pin slew_max]
        set to_pin [expr {[get_property $pin arrival_max_rise] - [get_property [get_ports $port] arrival_max_rise]}]
        foreach {name type} {late max_clock_tree_path early min_clock_tree_path} {
            puts $handle [list $kind $port $name rise [expr {$to_pin + [liberty_table $view $port $type cell_rise $slew]}]]
        }
        puts [format "check_views: %s reaches the view's pin with a slew of %.1f ps, %.1f ps after the port" $port \
            [expr {1000 * $slew}] [expr {1000 * $to_pin}]]
    }
    close $handle
    puts "check_views: figures of the view in $view_figures"
    exit 0
}

# Time the level's own netlist on sign-off's parasitics of the corner
set netlist [need_file build/$level/14_eco.v]
set spef build/signoff/$level/parasitics/$corner_suffix($corner).spef
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} { set spef $::env(SPEF) }
need_file $spef
need_file $view_figures
puts "check_views: $level at $corner, $netlist with $spef"
read_liberty [need_file [cell_lib $corner]]
foreach lib [sram_libs $corner] { read_liberty [need_file $lib] }
if {$level eq "wrangel_rte"} { read_liberty [need_file build/rte_tile/rte_tile_$corner.lib] }
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc [need_file $sdc]
set_clock_uncertainty 0 [all_clocks]

# Refuse loaded drivers without parasitics
# The memories' unused read ports drive nets with no load, which extraction skips.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "the timer gave no count of unannotated drivers" }
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {Found \d+ (partially )?unannotated drivers} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {[llength $pin] && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} continue
        lappend unannotated $name
    }
}
if {[llength $unannotated]} { fail "[llength $unannotated] loaded drivers lack parasitics, among them [lrange $unannotated 0 4]" }

# Measure the same arcs on the netlist
set measured [dict create]
foreach arc $arcs {
    lassign $arc kind port clock
    if {$kind eq "insertion"} continue
    foreach {name edge value} [port_figures $kind $port $clock] {
        dict set measured [list $kind $port $name $edge] $value
    }
}

# Measure the insertion delay as the latest and the earliest arrival at a register clock pin
# The view's clock tree path tables leave out the derates for on-chip variation, so they are taken out here too. A
# tile's registers are reached through its own view's insertion delay, at the slew on its clock pin.
unset_timing_derate
set tile_view build/rte_tile/rte_tile_$corner.lib
foreach arc $arcs {
    lassign $arc kind port clock
    if {$kind ne "insertion"} continue
    set late {}
    set early {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set pin_late [get_property $pin arrival_max_rise]
        set pin_early [get_property $pin arrival_min_rise]
        if {[get_property [get_property $pin instance] ref_name] eq "rte_tile"} {
            set slew [get_property $pin slew_max]
            set pin_late [expr {$pin_late + [liberty_table $tile_view clk max_clock_tree_path cell_rise $slew]}]
            set pin_early [expr {$pin_early + [liberty_table $tile_view clk min_clock_tree_path cell_rise $slew]}]
        }
        lappend late $pin_late
        lappend early $pin_early
    }
    if {![llength $late]} { fail "no register is clocked by $clock" }
    set source [get_ports $port]
    dict set measured [list $kind $port late rise] [expr {[tcl::mathfunc::max {*}$late] - [get_property $source arrival_max_rise]}]
    dict set measured [list $kind $port early rise] [expr {[tcl::mathfunc::min {*}$early] - [get_property $source arrival_min_rise]}]
}

# Compare with the view's figures
set handle [open $view_figures]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[llength $lines] != [dict size $measured]} {
    fail "$view_figures holds [llength $lines] figures and the netlist gave [dict size $measured]"
}
set rows {}
set problems {}
foreach line $lines {
    lassign $line kind port name edge view_value
    set key [list $kind $port $name $edge]
    if {![dict exists $measured $key]} { fail "$view_figures holds $key, which the netlist side has not measured" }
    set netlist_value [dict get $measured $key]
    set difference [expr {1000.0 * ($view_value - $netlist_value)}]
    set status [expr {abs($difference) > $tolerance ? "FAIL" : "PASS"}]
    lappend rows [format "%-11s %-6s %-9s %-14s %-5s %-4s %9.1f %9.1f %7.1f  %s" $level $corner $kind $port $name $edge \
        [expr {1000.0 * $view_value}] [expr {1000.0 * $netlist_value}] $difference $status]
    if {$status eq "FAIL"} {
        lappend problems [format "%s %s of %s (%s): view %.1f ps, netlist %.1f ps, %+.1f ps" $kind $name $port $edge \
            [expr {1000.0 * $view_value}] [expr {1000.0 * $netlist_value}] $difference]
    }
}

# Report
set handle [open $row_file w]
puts $handle [join [concat [list $header] $rows] \n]
close $handle
puts [join [concat [list $header] $rows] \n]
if {[llength $problems]} {
    foreach problem $problems { puts "FAIL  $problem" }
    fail "$view differs from the netlist by more than $tolerance ps in [llength $problems] of [llength $rows] figures"
}
puts "check_views: PASS, $level at $corner"
