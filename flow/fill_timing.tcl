# Timing of a finished level with its metal fill

set check_name fill_timing
source scripts/check_common.tcl
source flow/common.tcl

# Take a setting from the environment, else its default
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set tile_dir [setting TILE_DIR build/rte_tile]
set report_dir [setting REPORT_DIR build/checks/fill_timing]
set level_dir $report_dir/$level
set began [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::began}] s" }

# Read the kit's and the tile's abstracts
proc read_abstracts {} {
    global tech_lef cell_lef level tile_dir
    read_lef [need_file $tech_lef]
    read_lef [need_file $cell_lef]
    foreach lef [sram_lefs] { read_lef [need_file $lef] }
    if {$level eq "wrangel_rte"} { read_lef [need_file $tile_dir/rte_tile.lef] }
}

# Extract the level without fill or with it, in a session of its own
# Every mode and corner is then timed on the two files. Each session records the nets that extraction took, which
# must be the same, and the ground net's boxes, of which the filled database must hold one more for each fill
# rectangle. Extraction joins the abutting rectangles of a fill polygon, so it takes at most that many more wires.
if {[info exists ::env(EXTRACT)]} {
    set name $::env(EXTRACT)
    if {$name ni {without_fill with_fill}} { fail "EXTRACT is '$name', not without_fill or with_fill" }
    set def [setting DEF $build_dir/14_eco.def]
    set spef $level_dir/$name.spef
    set record $level_dir/extraction_$name.txt
    file mkdir $level_dir
    file delete $spef $record
    need_file $def
    set gds ""
    set fill_shapes 0
    set extracted_def $def

    # Write a copy of the DEF with the GDS's metal fill as wiring of the ground net
    # Extraction passes over fill held as DEF FILLS, so the fill goes in as ground wiring, which it does see. That
    # takes the fill as grounded metal, an upper bound on what floating fill adds.
    if {$name eq "with_fill"} {
        set gds [need_file [setting GDS $build_dir/final.gds]]
        puts "fill_timing: extracting $level, $def with the fill of $gds"
        set extracted_def $level_dir/filled.def
        file delete $extracted_def
        if {[catch {exec klayout -zz -rd gds=$gds -rd def_in=$def -rd out=$extracted_def -rd kind=ground -rd net=VSS \
                -r flow/fill_def.py 2>@1} output]} {
            puts $output
            fail "the fill could not be written into a copy of $def"
        }
        puts $output
        if {![regexp {fill_def: wrote \S+, (\d+) fill shapes as VSS wiring} $output -> fill_shapes]} {
            fail "no count of fill shapes in the output of flow/fill_def.py"
        }
        need_file $extracted_def
        puts "fill_timing: $fill_shapes fill shapes in $extracted_def after [elapsed]"
    } else {
        puts "fill_timing: extracting $level, $def without fill"
    }

    # Extract at nominal RC, as the flow's extraction does
    read_abstracts
    read_def $extracted_def
    set ground [[ord::get_db_block] findNet VSS]
    if {$ground eq "NULL"} { fail "$extracted_def has no net VSS" }
    set ground_boxes 0
    foreach wire [$ground getSWires] { incr ground_boxes [llength [$wire getWires]] }
    define_process_corner -ext_model_index 0 X
    tee -variable messages [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
    if {![regexp {Extract (\d+) nets} $messages -> nets] || ![regexp {of (\d+) wires extracted} $messages -> wires]} {
        fail "extraction of $extracted_def gave no count of nets and wires"
    }
    write_spef $spef
    need_file $spef
    set handle [open $record w]
    puts $handle [dict create def $def gds $gds fill_shapes $fill_shapes nets $nets wires $wires \
        ground_boxes $ground_boxes]
    close $handle
    puts "fill_timing: extracted $nets nets and $wires wires of $extracted_def into $spef after [elapsed]"
    exit 0
}

set corner $::env(CORNER)
if {$corner ni $corner_names} { fail "unknown corner '$corner'" }
set count [setting COUNT 20]
set mode [setting MODE func]
set netlist [setting NETLIST $build_dir/14_eco.v]
set work_dir $level_dir/${mode}_$corner
set sdc constraints/${level}_$mode.sdc
set table_file $level_dir/${mode}_$corner.txt
set row_file $level_dir/${mode}_$corner.row
set header [format "%-11s %-7s %-6s %-5s %9s %9s %9s %9s %9s %8s  %s" level mode corner check without with change \
    worst_change cap_pF cap_pct status]

# Leave a row that says the measurement stopped, until the table replaces it
file mkdir $work_dir
set handle [open $row_file w]
puts $handle "$header\n[format "%-11s %-7s %-6s the measurement stopped before its figures, see its log" $level $mode $corner]"
close $handle

# Check every input before the long steps
foreach path [list $netlist $sdc [cell_lib $corner] {*}[sram_libs $corner]] { need_file $path }
if {$level eq "wrangel_rte"} {
    need_file $tile_dir/rte_tile.lef
    need_file $tile_dir/rte_tile_$corner.lib
}

# Read the file of an extraction session and the figures that it recorded
proc extraction {name keys} {
    global level_dir
    set spef [need_file $level_dir/$name.spef]
    set record [need_file $level_dir/extraction_$name.txt]
    set handle [open $record]
    set figures [read $handle]
    close $handle
    set values {}
    foreach key $keys {
        if {[catch {dict get $figures $key} value]} { fail "$record gives no $key" }
        lappend values $value
    }
    return [list $spef {*}$values]
}
lassign [extraction without_fill {def nets wires ground_boxes}] without_spef without_def without_nets without_wires \
    without_boxes
lassign [extraction with_fill {def gds fill_shapes nets wires ground_boxes}] with_spef def gds fill_shapes with_nets \
    with_wires with_boxes
if {$without_def ne $def} { fail "the extractions are of $without_def and of $def" }
puts "fill_timing: $level in $mode at $corner, $def with the fill of $gds"
if {$with_nets != $without_nets} { fail "extraction took $without_nets nets without fill and $with_nets with it" }
if {$with_boxes - $without_boxes != $fill_shapes} {
    fail "the filled database holds [expr {$with_boxes - $without_boxes}] more ground boxes, for $fill_shapes fill rectangles"
}
set more_wires [expr {$with_wires - $without_wires}]
if {$more_wires <= 0 || $more_wires > $fill_shapes} {
    fail "extraction took $more_wires more wires with fill, for $fill_shapes fill rectangles"
}

# Add up the capacitance of every net
proc net_capacitance {spef} {
    set handle [open $spef]
    set text [read $handle]
    close $handle
    set caps [regexp -all -inline -line {^\*D_NET \S+ ([-+.eE0-9]+)$} $text]
    if {![llength $caps]} { fail "$spef holds no net" }
    set total 0.0
    foreach {line cap} $caps { set total [expr {$total + $cap}] }
    return [list [expr {[llength $caps] / 2}] $total]
}
lassign [net_capacitance $without_spef] without_count without_cap
lassign [net_capacitance $with_spef] with_count with_cap
if {$with_count != $without_count} { fail "$without_spef holds $without_count nets and $with_spef $with_count" }
set cap_change [expr {$rc_scale($corner) * ($with_cap - $without_cap)}]
set cap_percent [expr {100.0 * ($with_cap - $without_cap) / $without_cap}]
puts [format "fill_timing: net capacitance at %s RC %.2f pF without fill, %.2f pF with it (%+.2f%%)" $corner \
    [expr {$rc_scale($corner) * $without_cap}] [expr {$rc_scale($corner) * $with_cap}] $cap_percent]

# Write a copy of each file at the corner's RC
# The copies go in the session's own folder, so that the sessions of one level and corner can run side by side.
proc scaled_spef {spef} {
    global corner work_dir
    if {[catch {corner_spef $spef $corner $work_dir/[file rootname [file tail $spef]]_$corner.spef} scaled]} {
        fail $scaled
    }
    return $scaled
}
set without_scaled [scaled_spef $without_spef]
set with_scaled [scaled_spef $with_spef]

# Time the netlist in its mode on both sets of parasitics, one scene for each
# Each scene reads the corner's libraries for itself, and the timer's warning that they were read before is muted.
set scenes {without_fill with_fill}
define_corners {*}$scenes
suppress_message STA 1140
foreach scene $scenes {
    read_liberty -corner $scene [cell_lib $corner]
    foreach lib [sram_libs $corner] { read_liberty -corner $scene $lib }
    if {$level eq "wrangel_rte"} { read_liberty -corner $scene $tile_dir/rte_tile_$corner.lib }
}
read_abstracts
read_verilog $netlist
link_design $level
read_spef -corner without_fill $without_scaled
read_spef -corner with_fill $with_scaled
file delete $without_scaled $with_scaled
set ::clock_tree_built 1
read_sdc $sdc
puts "fill_timing: timing read after [elapsed]"

# Worst endpoints of a scene, as {endpoint slack} pairs, worst first
# Each path group gives its own worst paths, so they are merged and the worst per endpoint kept.
proc worst_endpoints {kind scene} {
    global count
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack] {
        set end [get_full_name [$path pin]]
        set slack [expr {[$path slack] * 1e9}]
        if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} { dict set slacks $end $slack }
    }
    return [lrange [lsort -real -index 1 [lmap {end slack} $slacks { list $end $slack }]] 0 $count-1]
}

# Slack of one endpoint in a scene
proc endpoint_slack {kind scene name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { fail "no pin or port $name" }
    set path [lindex [find_timing_paths -to $pin -path_delay $kind -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} { fail "no $kind path to $name in scene $scene" }
    return [expr {[$path slack] * 1e9}]
}

# Compare the worst endpoints of either scene, setup and hold
set rows {}
set lines {}
set negative {}
foreach {kind check} {max setup min hold} {
    set ends [dict create]
    foreach scene $scenes {
        set worst [worst_endpoints $kind $scene]
        if {![llength $worst]} { fail "no $check path in scene $scene" }
        foreach pair $worst { dict set ends [lindex $pair 0] 1 }
        set worst_slack($scene) [lindex $worst 0 1]
    }
    set table {}
    foreach end [dict keys $ends] {
        set without [endpoint_slack $kind without_fill $end]
        set with [endpoint_slack $kind with_fill $end]
        lappend table [list $end $without $with [expr {$with - $without}]]
    }
    set table [lsort -real -index 2 $table]
    set worst_change [tcl::mathfunc::min {*}[lmap entry $table { lindex $entry 3 }]]
    set mean_change [expr {[tcl::mathop::+ {*}[lmap entry $table { lindex $entry 3 }]] / [llength $table]}]
    set status [expr {$worst_slack(with_fill) < 0 ? "violated" : "met"}]
    if {$status eq "violated"} { lappend negative $check }
    set change [expr {$worst_slack(with_fill) - $worst_slack(without_fill)}]
    lappend rows [format "%-11s %-7s %-6s %-5s %9.3f %9.3f %9.3f %9.3f %9.2f %8.2f  %s" $level $mode $corner $check \
        $worst_slack(without_fill) $worst_slack(with_fill) $change $worst_change $cap_change $cap_percent $status]
    lappend lines "" [format "%s at %s: %d endpoints, the worst %d of each side, slack in ns" $check $corner \
        [llength $table] $count]
    lappend lines [format "%9s %9s %9s  %s" without with change endpoint]
    foreach entry $table {
        lassign $entry end without with change
        lappend lines [format "%9.3f %9.3f %9.3f  %s" $without $with $change $end]
    }
    lappend lines [format "mean change %.3f ns, worst change %.3f ns" $mean_change $worst_change]
}

# Report
set handle [open $table_file w]
puts $handle "$level, $mode mode, $corner corner: $netlist on the extraction of $def, without fill and with the"
puts $handle "$fill_shapes metal fill rectangles of $gds taken as grounded metal (an upper bound for floating fill)"
puts $handle [format "net capacitance at %s RC: %.2f pF without fill, %.2f pF with it (%+.2f%%)" $corner \
    [expr {$rc_scale($corner) * $without_cap}] [expr {$rc_scale($corner) * $with_cap}] $cap_percent]
puts $handle [join $lines \n]
close $handle
set handle [open $row_file w]
puts $handle [join [concat [list $header] $rows] \n]
close $handle
puts [join [concat [list $header] $rows] \n]
puts "fill_timing: endpoints in $table_file, after [elapsed]"
if {[llength $negative]} { fail "$level misses [join $negative { and }] in $mode at $corner with fill" }
puts "fill_timing: PASS, $level in $mode at $corner"
