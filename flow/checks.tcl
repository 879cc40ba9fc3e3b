# Checks that stop the flow

# Fail on unconstrained endpoints, illegal macros and unconnected supplies
# The grid's shapes are traced only once the cells stand legally on their rows.
proc check_flow {{trace_grid 0}} {
    set failures {}

    # Find endpoints without a constraint
    # Once the tree is built, the timer lists input ports that drive nothing (the macro's apb_paddr[1:0]) as
    # unconstrained endpoints, so these are left out.
    tee -variable report -quiet {check_setup -unconstrained_endpoints -verbose}
    set unconstrained {}
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ![llength [[$port getNet] getITerms]]} continue
        lappend unconstrained $name
    }
    if {[llength $unconstrained]} {
        lappend failures "[llength $unconstrained] unconstrained endpoints\n[join $unconstrained \n]"
    }

    # Check macros against the core and each other
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ?*]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % 5 || $y % 5} { lappend failures "macro $name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst || [$other getId] < [$inst getId]} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend failures "macros $name and [$other getName] overlap"
            }
        }
    }

    # Check every supply pin against its net
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open > 10} { lappend failures "[expr {$open - 10}] more supply pins are open" }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {![llength [$net getSWires]]} {
            lappend failures "supply net [$net getName] has no grid"
        } elseif {$trace_grid && ([catch {check_power_grid -net [$net getName]} connected] || !$connected)} {
            lappend failures "supply net [$net getName] leaves shapes or pins unconnected: $connected"
        }
    }

    if {[llength $failures]} {
        error "check_flow: [llength $failures] failures\n[join $failures \n]"
    }
    puts "check_flow: endpoints constrained, [llength $macros] macros legal, supplies connected"
}
