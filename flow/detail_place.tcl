# Repair and detailed placement

source flow/common.tcl
source flow/checks.tcl
open_stage
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Hold the tile's scripted registers at their size, since a larger cell would no longer fit its site, and the
# macros as they stand
# The macro's read-capture registers go to the legalizer instead, which keeps them where they stand, so that repair
# can size them and buffer the wires that they drive towards the logic band.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    if {$hold_scripted_registers || [[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
    } else {
        $inst setPlacementStatus PLACED
    }
}

# Lead each net from the logic band to the strips below across the upper strip in one wire a channel
# Only TopMetal1 crosses a memory strip, and it has fewer tracks over the upper strip than the wires that cross it
# there. Repair buffers a net from the band near its driver, so that a net to three memories below crossed the strip
# three times: in a trial layout 936 nets crossed the upper strip, 192 of them copies of the waypoint memories' write
# data, one for each memory. A buffer in each lower channel that the net reaches now drives its loads there, the one
# in the channel between the strips also driving the one in the lowest channel.
proc buffer_strip_crossings {cell} {
    global sram_masters
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Find the strips' edges from the memories: rows of memories from the lowest up
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set box [$inst getBBox]
        dict set rows [$box yMin] [$box yMax]
    }
    set bottoms [lsort -integer [dict keys $rows]]
    if {[llength $bottoms] != 3} {
        error "buffer_strip_crossings: [llength $bottoms] rows of memories, three expected"
    }
    lassign $bottoms low_bottom middle_bottom upper_bottom
    set low_top [dict get $rows $low_bottom]
    set middle_top [dict get $rows $middle_bottom]
    set upper_top [dict get $rows $upper_bottom]
    set channel_y(middle) [expr {($middle_top + $upper_bottom) / 2.0 / $dbu}]
    set channel_y(low) [expr {($low_top + $middle_bottom) / 2.0 / $dbu}]

    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] < 3} continue
        lappend nets $net
    }
    set inserted 0
    set crossings_before 0
    set crossings_after 0
    foreach net $nets {
        set driver ""
        set loads(middle) {}
        set loads(low) {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } elseif {$y < $middle_bottom} {
                lappend loads(low) [list $iterm $x]
            } elseif {$y < $upper_bottom} {
                lappend loads(middle) [list $iterm $x]
            }
        }
        if {$driver eq "" || [lindex $driver 1] < $upper_top || [llength [$net getBTerms]] > 0} continue
        set below [expr {[llength $loads(middle)] + [llength $loads(low)]}]
        if {$below < 2} continue
        incr crossings_before $below

        # Drive the lowest channel's loads from one buffer there, and the middle channel's and that buffer from one
        foreach channel {low middle} {
            if {[llength $loads($channel)] == 0} continue
            if {$channel eq "low" && [llength $loads(low)] == 1 && [llength $loads(middle)] == 0} continue
            set pins {}
            set sum 0.0
            foreach load $loads($channel) {
                lassign $load iterm x
                lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set sum [expr {$sum + $x}]
            }
            if {[llength $pins] < 2 && $channel eq "middle"} {
                continue
            }
            set location [list [expr {$sum / [llength $pins] / $dbu}] $channel_y($channel)]
            set name strip_crossing_$inserted
            set held {}
            foreach load $loads($channel) {
                set inst [[lindex $load 0] getInst]
                if {[$inst isDoNotTouch]} {
                    $inst setDoNotTouch 0
                    lappend held $inst
                }
            }
            set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location $location \
                            -buffer_name $name -net_name ${name}_net]
            foreach inst $held {
                $inst setDoNotTouch 1
            }
            set buffer [$block findInst [get_full_name $buffer]]
            if {$channel eq "low"} {
                set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
                lappend loads(middle) [list $input [expr {[lindex $location 0] * $dbu}]]
            }
            incr inserted
        }
        incr crossings_after
    }
    puts "detail_place: $inserted buffers in the channels below the upper memory strip, for [llength $nets] nets\
        checked; $crossings_before loads below it now reached by $crossings_after crossing nets"
}
if {[info exists strip_crossing_buffer]} {
    buffer_strip_crossings $strip_crossing_buffer
}

# Buffer long and wide nets, scan_en among them
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_flow 1

save_stage
