# Timing ECO on a finished level

source flow/common.tcl
source flow/checks.tcl
source flow/route_on.tcl
set ::clock_tree_built 1

open_stage "" $repair_corners
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

# Time on the wires extracted at the last stage, at the RC of each corner
# The check pass reads the ECO's own database and parasitics in a session of its own.
set check_pass [expr {$::env(PREVIOUS_STAGE) eq $::env(STAGE)}]
read_corner_spefs [expr {$check_pass ? "$build_dir/$level.spef" : "$build_dir/13_finish.spef"}] $repair_corners

# Time the data paths late by the metal fill's share, where the level's settings give it, and read the share back
# The fill is drawn on the ECO's result, so the ECO cannot extract it. A late derate of the data paths lengthens
# them for setup alone, and leaves hold, the clock tree and the slew and load limits as sign-off times them: a
# capacitance scale would also have the limit repair buffer the wires that the fill does not touch.
if {[info exists eco_fill_derate]} {
    source flow/fill_derate.tcl
    set fill_reference [fill_derate_reference slow]
    set fill_data_derate [apply_fill_derate $eco_fill_derate]
    check_fill_derate slow $eco_fill_derate $fill_data_derate $fill_reference
}
report_stage [expr {$check_pass ? "14_eco_check" : "14_eco_before"}]

# The first cell of a family in the given sizes, in their order, that the library holds and the flow may use, or ""
# Each entry of the flow's dont-use list is a cell name or a pattern.
proc usable_size {base sizes} {
    global dont_use_cells
    foreach size $sizes {
        set name ${base}_$size
        set usable [llength [get_lib_cells -quiet */$name]]
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} { set usable 0 }
        }
        if {$usable} { return $name }
    }
    return ""
}

# Strengthen the weak drivers of long wires on the critical paths to the memory inputs and the clock gates' enables
# Fill adds most where a size-1 cell drives a long wire. In release run r14 it took 0.208 ns from bank 3's B_ADDR[0],
# whose path has three wires of 0.15 to 0.21 pF on size-1 cells. A cell that has no larger size gets a buffer right
# at its output instead: in the first build with one crossing a channel, an sg13g2_a22oi_1 took 2.665 ns on bank 2's
# B_ADDR[6] path, the worst of the layout, and repair left it. The clock gates' enables are taken too, since a gate's
# clock comes early: in run r26 the worst paths ran into the test stages' gates, one through an sg13g2_a22oi_1 of
# 1.106 ns.
proc strengthen_weak_drivers {} {
    global eco_weak_driver_cap eco_weak_driver_slack memory_input_buffer
    set block [ord::get_db_block]
    set corner [sta::find_corner slow]
    set memory_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
    set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp_*"] -filter "name == GATE"]
    if {[info exists ::eco_weak_driver_registers]} {
        lappend gate_enables {*}[get_pins -of_objects [get_cells $::eco_weak_driver_registers] -filter "name == D"]
    }
    set resized 0
    set kept {}
    foreach path_end [find_timing_paths -to [concat $memory_inputs $gate_enables] -path_delay max \
                          -slack_max $eco_weak_driver_slack \
                          -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            if {![regexp {^(.*)_1$} [get_property $inst ref_name] -> base]} continue
            if {[[get_nets -of_objects $pin] capacitance $corner max] < $eco_weak_driver_cap * 1e-12} continue
            set stronger [usable_size $base {4 2}]
            if {$stronger eq ""} {
                set name [get_full_name $inst]
                if {$name ni $kept} {
                    lappend kept $name
                    lassign [[$block findInst $name] getLocation] x y
                    set index [llength $kept]
                    insert_buffer -buffer_cell $memory_input_buffer -net [get_full_name [get_nets -of_objects $pin]] \
                        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                        -buffer_name weak_driver_buffer_$index -net_name weak_driver_$index
                }
                continue
            }
            replace_cell $inst $stronger
            incr resized
        }
    }
    puts "eco: $resized weak drivers strengthened, [llength $kept] without a stronger cell buffered at their output:\
        $kept"
}

# Repair limits, setup and hold with margin, and route the changes
# The parasitics are sign-off's own corners here, so the margins stand for the router's changes alone.
# With limits_only 2 the round repairs nothing itself and routes what the mend command changes.
proc eco_round {{strengthen 0} {limits_only 0} {mend {}}} {
    global block dont_use_cells decap_cells eco_setup_margin eco_hold_margin build_dir signal_layers

    # Note each cell's master and place, to find what the repair touches
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    if {$strengthen && [info exists ::eco_weak_driver_cap]} {
        strengthen_weak_drivers
    }

    # Repair on the extracted wires
    remove_fillers
    global_route -start_incremental
    set_dont_use [concat $dont_use_cells $decap_cells]
    if {[llength $mend]} {
        {*}$mend
    }
    if {$limits_only < 2} {
        repair_design -slew_margin 20 -cap_margin 10
    }
    if {!$limits_only} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
        repair_timing -hold -hold_margin $eco_hold_margin

        # Repair limits again behind the hold repair's delay cells
        # In run r10 a memory data input ended at 0.391 ns of slew at the fast corner, over the memory's 0.38 ns.
        repair_design -slew_margin 20 -cap_margin 10
    }
    # Legalize the new and resized cells alone
    # The cells that the repair left stay where they are, so that their nets keep their wires: the ECO of the first
    # build with one crossing a channel rerouted 1,903 nets over the upper strip and did not close.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Unroute every net whose cells were added, resized or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
            }
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    # Route the changed nets again
    global_route -end_incremental
    route_on $build_dir/reports/eco_drc.rpt

    # Fill the rows again, check, save and extract
    finish_layout
}

# Give each net with a pin over its limit a larger driver, or else a buffer
# A memory input over its slew limit gets a buffer right at it, since the memory is dont-touch and repair leaves such
# a pin as it is (run r12: u_bank2.u_macro/A_DIN[20] at 0.39 ns of slew at the fast corner, limit 0.38), so that the
# buffer in the channel above the pin drives its last few microns. Another input's slew comes from the wire before
# it: a buffer at the pin took the violation onto its own input in run r38, so the driver is enlarged, or where it
# has no larger size a buffer is put halfway along.
proc mend_limit_pins {violations} {
    global block memory_input_buffer
    set buffered 0
    set resized {}
    foreach violation $violations {
        lassign $violation section name
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            puts "eco: $name is not a cell pin, left for sign-off"
            continue
        }
        set pin [get_pins $name]
        set inst [$iterm getInst]
        set net [get_nets -of_objects $pin]
        lassign [$iterm getAvgXY] found x y
        set load [expr {[get_property $pin direction] eq "input"}]
        if {$load && $section ne "slew"} continue
        if {$load && [string match *.u_macro/* $name]} {
            set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 4.0}]]
            $inst setDoNotTouch 0
            insert_buffer -buffer_cell $memory_input_buffer -net [get_full_name $net] -load_pins $pin -location $location \
                -buffer_name limit_buffer_$buffered -net_name limit_net_$buffered
            $inst setDoNotTouch 1
            incr buffered
            continue
        }
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set cell [get_cells -of_objects $driver]
        if {[get_full_name $cell] in $resized} continue
        if {[regexp {^(.*)_([0-9]+)$} [get_property $cell ref_name] -> base size]} {
            set larger [usable_size $base [lmap bigger {2 4 8 16} { if {$bigger <= $size} continue; set bigger }]]
            if {$larger ne ""} {
                replace_cell $cell $larger
                lappend resized [get_full_name $cell]
                continue
            }
        }
        lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found driver_x driver_y
        set location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] \
                          [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]]
        set loads [expr {$load ? [list -load_pins $pin] : {}}]
        insert_buffer -buffer_cell $memory_input_buffer -net [get_full_name $net] {*}$loads -location $location \
            -buffer_name limit_buffer_$buffered -net_name limit_net_$buffered
        incr buffered
    }
    puts "eco: $buffered pins buffered and [llength $resized] drivers resized for their limits"
}

# List the pins over their slew or load limit, each with its limit's kind
# The memories' outputs are left out of the load count: their Liberty limits each to 6.4e-14 pF, which no wire meets, and a buffer at
# each pin already takes the load.
proc limit_violations {} {
    tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
    set violations {}
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^max (slew|capacitance)} $line -> section]} continue
        if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin]} continue
        if {$section eq "capacitance" && [string match *.u_macro/* $pin]} continue
        lappend violations [list $section $pin]
    }
    return $violations
}

# Check the finished ECO in a fresh session, and mend what it finds there
# A session that has repaired and routed keeps estimates for the nets that it changed, and in run r11 it missed a
# memory input at 0.39 ns of slew at the fast corner (limit 0.38) that a fresh session on the same parasitics reports.
# Where hold is met, the check pass mends each pin over its limit alone and leaves the rest as routed: in run r37 its
# whole round took setup from +0.063 to +0.019 ns, and the limits-only repair of the last pass built a chain of 24 slew
# buffers on a bank's read address and took it to -0.643 ns. The check pass's own work is checked once more in a last
# session, which mends limits alone; in run r19 repeating the whole round in further sessions moved setup from +0.069
# ns to -0.136 ns.
if {$check_pass} {
    set last_pass [info exists ::env(ECO_LAST_PASS)]
    set violations [limit_violations]
    set hold [sta::worst_slack -min]
    set hold_short [expr {!$last_pass && $hold < $eco_hold_margin / 2}]
    if {[llength $violations] == 0 && !$hold_short} {
        puts [format "eco: %s found no limit violation and hold %.3f ns, nothing to repair" \
            [expr {$last_pass ? "last pass" : "check pass"}] $hold]
        exit 0
    }
    puts [format "eco: %s found %d limit violations and hold %.3f ns, %s" \
              [expr {$last_pass ? "last pass" : "check pass"}] [llength $violations] $hold \
              [expr {$hold_short ? "repairing" : "mending each pin"}]]

    eco_round 0 [expr {$hold_short ? 0 : 2}] [list mend_limit_pins $violations]
    if {!$last_pass} {
        set ::env(ECO_LAST_PASS) 1
        exec [info nameofexecutable] -exit -no_splash -no_init -threads $::env(THREADS) \
            -log $build_dir/logs/14_eco_last.log flow/eco.tcl >@ stdout 2>@ stderr
    }
    exit 0
}

# Repair, with the weak drivers strengthened first
eco_round 1

# Repeat the round once where the routed wires left hold under its margin
# The repair times new buffers on estimated wires, and a rerouted net can come out shorter than estimated: in run r08
# two waypoint memory inputs ended at 0.069 ns after the first round.
set hold_after [sta::worst_slack -min]
if {$hold_after < $eco_hold_margin} {
    puts [format "eco: hold %.3f ns after the first round, repairing again" $hold_after]
    eco_round
}

# Check the result in a session of its own
set ::env(PREVIOUS_STAGE) $::env(STAGE)
exec [info nameofexecutable] -exit -no_splash -no_init -threads $::env(THREADS) -log $build_dir/logs/14_eco_check.log \
    flow/eco.tcl >@ stdout 2>@ stderr
