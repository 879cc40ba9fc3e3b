# Timing of a finished level with its metal fill

set check_name fill_timing
source scripts/check_common.tcl
source flow/settings/common.tcl
set level $::env(LEVEL)
set script [info script]

# Take a setting from the environment, else its default
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set threads [setting THREADS 8]
set tile_dir [setting TILE_DIR build/rte_tile]

# Read the kit's and the tile's abstracts
proc read_abstracts {} {
    global tech_lef cell_lef level tile_dir
    read_lef [need_file $tech_lef]
    read_lef [need_file $cell_lef]
    foreach lef [sram_lefs] { read_lef [need_file $lef] }
    if {$level eq "wrangel_rte"} { read_lef [need_file $tile_dir/rte_tile.lef] }
}

# Extract one DEF in a session of its own, as the flow's extraction does
if {[info exists ::env(EXTRACT_DEF)]} {
    read_abstracts
    read_def [need_file $::env(EXTRACT_DEF)]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(EXTRACT_SPEF)
    exit 0
}

set corner $::env(CORNER)
if {$corner ni $corner_names} { fail "unknown corner '$corner'" }
set count [setting COUNT 20]
set mode [setting MODE func]
set def [setting DEF build/$level/14_eco.def]
set gds [setting GDS build/$level/final.gds]
set netlist [setting NETLIST build/$level/14_eco.v]
set report_dir [setting REPORT_DIR build/checks/fill_timing]
set work_dir $report_dir/$level/${mode}_$corner
set sdc constraints/${level}_$mode.sdc
set table_file $report_dir/$level/${mode}_$corner.txt
set row_file $report_dir/$level/${mode}_$corner.row
set header [format "%-11s %-7s %-6s %-5s %9s %9s %9s %9s %9s %8s  %s" level mode corner check without with change \
    worst_change cap_pF cap_pct status]
set began [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::began}] s" }

# Leave a row that says the measurement stopped, until the table replaces it
file mkdir $work_dir
set handle [open $row_file w]
puts $handle "$header\n[format "%-11s %-7s %-6s the measurement stopped before its figures, see its log" $level $mode $corner]"
close $handle

# Check every input before the long steps
foreach path [list $def $gds $netlist $sdc [cell_lib $corner] {*}[sram_libs $corner]] { need_file $path }
if {$level eq "wrangel_rte"} {
    need_file $tile_dir/rte_tile.lef
    need_file $tile_dir/rte_tile_$corner.lib
}
puts "fill_timing: $level in $mode at $corner, $def with the fill of $gds"

# Write a copy of the DEF with the GDS's metal fill as wiring of the ground net
# Extraction passes over fill held as DEF FILLS, so the fill goes in as ground wiring, which it does see. That
# takes the fill as grounded metal, an upper bound on what floating fill adds.
set filled_def $work_dir/filled.def
file delete $filled_def
if {[catch {exec klayout -zz -rd gds=$gds -rd def_in=$def -rd out=$filled_def -rd kind=ground -rd net=VSS \
        -r flow/fill_def.py 2>@1} output]} {
    puts $output
    fail "the fill could not be written into a copy of $def"
}
puts $output
if {![regexp {fill_def: wrote \S+, (\d+) fill shapes as VSS wiring} $output -> fill_shapes]} {
    fail "no count of fill shapes in the output of flow/fill_def.py"
}
need_file $filled_def
puts "fill_timing: $fill_shapes fill shapes in $filled_def after [elapsed]"

# Extract the level without and with fill
# Each extraction reports how many nets and wires it took. Both must take the same nets, and the filled one exactly
# one wire more for each fill shape.
proc extract {name def} {
    global work_dir threads script
    set spef $work_dir/$name.spef
    set log $work_dir/extract_$name.log
    file delete $spef
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $threads -log $log $script \
        >/dev/null 2>@ stderr} error]
    unset ::env(EXTRACT_DEF) ::env(EXTRACT_SPEF)
    if {$failed} { fail "extraction of $def failed ($error), see $log" }
    set handle [open [need_file $log]]
    set text [read $handle]
    close $handle
    if {![regexp {Extract (\d+) nets} $text -> nets] || ![regexp {of (\d+) wires extracted} $text -> wires]} {
        fail "$log gives no count of extracted nets and wires"
    }
    puts "fill_timing: extracted $nets nets and $wires wires of $def after [elapsed]"
    return [list [need_file $spef] $nets $wires]
}
lassign [extract without_fill $def] without_spef without_nets without_wires
lassign [extract with_fill $filled_def] with_spef with_nets with_wires
if {$with_nets != $without_nets} { fail "extraction took $without_nets nets without fill and $with_nets with it" }
if {$with_wires - $without_wires != $fill_shapes} {
    fail "extraction took [expr {$with_wires - $without_wires}] more wires with fill, for $fill_shapes fill shapes"
}

# Add up the capacitance of every net, and write a copy of the file at the corner's RC
# The copy scales the capacitance unit, as the flow does to time at sign-off's corners.
proc corner_spef {spef} {
    global corner rc_scale
    set handle [open $spef]
    set text [read $handle]
    close $handle
    set caps [regexp -all -inline -line {^\*D_NET \S+ ([-+.eE0-9]+)$} $text]
    if {![llength $caps]} { fail "$spef holds no net" }
    set total 0.0
    foreach {line cap} $caps { set total [expr {$total + $cap}] }
    set scaled [file rootname $spef]_$corner.spef
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $rc_scale($corner) PF" text] != 1} {
        fail "$spef has no capacitance unit of 1 PF"
    }
    set handle [open $scaled w]
    puts -nonewline $handle $text
    close $handle
    return [list $scaled [expr {[llength $caps] / 2}] $total]
}
lassign [corner_spef $without_spef] without_scaled without_count without_cap
lassign [corner_spef $with_spef] with_scaled with_count with_cap
if {$with_count != $without_count} { fail "$without_spef holds $without_count nets and $with_spef $with_count" }
set cap_change [expr {$rc_scale($corner) * ($with_cap - $without_cap)}]
set cap_percent [expr {100.0 * ($with_cap - $without_cap) / $without_cap}]
puts [format "fill_timing: net capacitance at %s RC %.2f pF without fill, %.2f pF with it (%+.2f%%)" $corner \
    [expr {$rc_scale($corner) * $without_cap}] [expr {$rc_scale($corner) * $with_cap}] $cap_percent]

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
puts $handle "$fill_shapes metal fill shapes of $gds taken as grounded metal (an upper bound for floating fill)"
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
