# Detailed routing that goes on from the wires that a call leaves with violations

# Count the violations in a report of the detailed router
proc route_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Route, and route on where a call ends with violations, up to the level's route_calls calls in all
# The router goes on from the wires that the last call left, so a further call can close a route that one did not:
# in the first build with one crossing a channel, the macro's second route ended its first call with 87 violations
# and its third with none. Extraction keeps no parasitics while shorts remain, so violations left after the last
# call stop the stage.
proc route_on {report} {
    global signal_layers
    set calls [expr {[info exists ::route_calls] ? $::route_calls : 1}]
    for {set call 1} {$call == 1 || ($call <= $calls && [route_violations $report] > 0)} {incr call} {
        if {$call > 1} {
            puts "route_on: [route_violations $report] violations left, route call $call"
        }
        detailed_route -output_drc $report -bottom_routing_layer [lindex $signal_layers 0] \
            -top_routing_layer [lindex $signal_layers end] -verbose 1
    }
    if {[route_violations $report] > 0} {
        error "route_on: [route_violations $report] violations left after $calls calls"
    }
}
