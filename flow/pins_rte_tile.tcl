# Tile pin placement

source flow/common.tcl
open_stage

# Split the south edge into lane columns
# The window is eight samples of {q, i}. Column k carries bit k of I for k below 12 and bit k-12 of Q above, and
# holds that bit of all eight samples, so the lane's bit slices stand right above their pins.
set die [[ord::get_db_block] getDieArea]
set low [expr {$core_margin + 1.0}]
set high [expr {[ord::dbu_to_microns [$die xMax]] - $core_margin - 1.0}]
set column_count 24
set middle [expr {($low + $high) / 2}]
set middle_gap 30.0
set column_width [expr {($high - $low - $middle_gap) / $column_count}]
set sample_pitch 1.92
set entries {}
for {set column 0} {$column < $column_count} {incr column} {
    set centre [expr {$low + ($column + 0.5) * $column_width + ($column < 12 ? 0 : $middle_gap)}]
    set bit [expr {$column % 12}]
    set half [expr {$column < 12 ? 0 : 12}]
    for {set sample 0} {$sample < 8} {incr sample} {
        set index [expr {24 * $sample + $half + $bit}]
        lappend entries [list "win_data\[$index\]" [expr {$centre + ($sample - 3.5) * $sample_pitch}]]
    }
}

# Put clock, reset, scan and window controls in the gap between the I and Q halves
foreach name [ports_matching {clk rst_n scan_* win_valid win_scatterer win_slot* win_base*}] {
    lappend entries [list $name $middle]
}

# Spread scenario, configuration and window base over the west half, between the window pins
set names [ports_matching {scn_* cfg_* ref_*}]
set step [expr {($middle - $low) / [llength $names]}]
foreach name $names {
    lappend entries [list $name [expr {$low + ([lsearch -exact $names $name] + 0.5) * $step}]]
}

# Spread the element output and mutes over the east half, towards the DAC edge of the macro
set names [ports_matching {out_* elem_mute*}]
set step [expr {($high - $middle) / [llength $names]}]
foreach name $names {
    lappend entries [list $name [expr {$middle + ([lsearch -exact $names $name] + 0.5) * $step}]]
}

# Check that every port has a place
set placed [lmap entry $entries { lindex $entry 0 }]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "pins_rte_tile: port [$bterm getName] has no place" }
}

# Place the pins on the south edge
set pitch [expr {2 * $track_pitch_x}]
foreach {name x} [spread_pins $entries $low $high $pitch $track_pitch_x] {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
}
puts "pins_rte_tile: [llength $entries] pins on the south edge, $column_count lane columns of [format %.2f $column_width] um"
save_stage
