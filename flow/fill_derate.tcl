# Fill derate of the ECO

# Derate the data paths late by the constraints' figure times the fill's share
# The timer takes the last derate set for a path in place of the one before, so the fill's share alone would undo the
# constraints' on-chip variation on the data paths instead of adding to it.
proc apply_fill_derate {share} {
    set derate [expr {$::late_derate * $share}]
    set_timing_derate -late -data -cell_delay $derate
    set_timing_derate -late -data -net_delay $derate
    return $derate
}

# Measure the data delay of one path, from its first point after the launching clock to its end
# The path is found again through every one of its pins, so that each derate times the same path.
proc path_data_delay {corner pins} {
    set through {}
    foreach pin [lrange $pins 0 end-1] { lappend through -through $pin }
    set path_end [lindex [find_timing_paths -path_delay max -corner $corner {*}$through \
                              -to [lindex $pins end]] 0]
    if {$path_end eq ""} { error "fill derate: the reference path to [get_full_name [lindex $pins end]] is gone" }
    set points [$path_end points]
    return [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
}

# Read back the late data derate on the worst setup path, against the one of the constraints
# Each measure is a difference of arrivals along the same path, so the clock's latency and derate drop out. The data
# derates are set to 1 and 2 to find the path's nominal delay, and the given derate is set again after.
proc check_fill_derate {corner share derate reference_delay} {
    lassign $reference_delay pins constraint_delay
    set derated_delay [path_data_delay $corner $pins]
    foreach scale {1.0 2.0} {
        set_timing_derate -late -data -cell_delay $scale
        set_timing_derate -late -data -net_delay $scale
        dict set delays $scale [path_data_delay $corner $pins]
    }
    set_timing_derate -late -data -cell_delay $derate
    set_timing_derate -late -data -net_delay $derate
    set nominal [expr {[dict get $delays 2.0] - [dict get $delays 1.0]}]
    if {$nominal <= 0} { error "fill derate: the reference path has no data delay" }
    set offset [expr {[dict get $delays 1.0] - $nominal}]
    set constraint_derate [expr {($constraint_delay - $offset) / $nominal}]
    set read_derate [expr {($derated_delay - $offset) / $nominal}]
    set read_share [expr {$read_derate / $constraint_derate}]
    puts [format "fill derate: on %s the data paths take %.4f late, the constraints %.4f, a share of %.4f (set %.4f)" \
              [get_full_name [lindex $pins end]] $read_derate $constraint_derate $read_share $share]
    if {abs($read_share - $share) > 0.001} {
        error [format "fill derate: the data paths keep a share of %.4f for the fill, not %.4f" $read_share $share]
    }
}

# Note the worst setup path and its data delay under the constraints' derates alone
proc fill_derate_reference {corner} {
    set path_end [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path_end eq ""} { error "fill derate: no setup path to measure" }
    set pins [lmap point [$path_end points] { $point pin }]
    if {[llength $pins] < 3} { error "fill derate: the worst setup path is too short to measure" }
    return [list $pins [path_data_delay $corner $pins]]
}
