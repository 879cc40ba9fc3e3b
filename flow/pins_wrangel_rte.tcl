# Macro pin placement

source flow/common.tcl
open_stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the logic band between the memory strips and the tiles
set band_low 0
set band_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "rte_tile"} {
        set band_high [expr {min($band_high, [$box yMin])}]
    } else {
        set band_low [expr {max($band_low, [$box yMax])}]
    }
}
set band_low [ord::dbu_to_microns $band_low]
set band_high [ord::dbu_to_microns $band_high]

# Order the west pins from south to north as the logic behind them stands
# The sweep trigger goes to the sequencer and the stream to the sample buffer, both low in the band, then the
# clocks, resets and scan, and the APB slave highest.
set west_order {sweep_trigger stream_valid stream_i* stream_q* clk rst_n scan_en scan_mode scan_in* scan_out* pclk
    presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
set east_order {dac_frame dac_mute* dac_strobe dac_data*}

# Spread each edge's pins over the band, in that order
set pitch [expr {4 * $track_pitch_y}]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set count 0
foreach edge {west east} order [list $west_order $east_order] x [list 0 $die_width] {
    set names {}
    foreach pattern $order {
        foreach name [ports_matching [list $pattern]] {
            if {$name ni $names} { lappend names $name }
        }
    }
    set step [expr {min(3 * $pitch, ($band_high - $band_low) / ([llength $names] + 1))}]
    set start [expr {($band_low + $band_high) / 2 - $step * ([llength $names] - 1) / 2}]
    set entries {}
    foreach name $names {
        lappend entries [list $name [expr {$start + [llength $entries] * $step}]]
    }
    foreach {name y} [spread_pins $entries $band_low $band_high $pitch $track_pitch_y] {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        incr count
    }
    puts "pins_wrangel_rte: [llength $names] pins on the $edge edge"
}

# Keep the DAC port registers near their pins
# Only 2.39 ns of the DAC period is left inside the macro, so the registers that launch and capture the DAC
# ports are held to a region along the east edge of the logic band.
set registers {}
foreach bterm [$block getBTerms] {
    if {![string match dac_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} continue
        if {[$bterm getIoType] eq "OUTPUT" ? [$iterm isOutputSignal] : [[$iterm getMTerm] getName] eq "D"} {
            lappend registers $inst
        }
    }
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block dac_registers]
odb::dbBox_create $region [expr {[$core xMax] - round($dac_register_reach * $dbu)}] [expr {round($band_low * $dbu)}] \
    [$core xMax] [expr {round($band_high * $dbu)}]
set group [odb::dbGroup_create $region dac_registers]
foreach inst [lsort -unique $registers] { $group addInst $inst }
puts "pins_wrangel_rte: [llength [lsort -unique $registers]] DAC port registers held within $dac_register_reach um of the east edge"

# Check that every port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins_wrangel_rte: port [$bterm getName] has no place" }
}
puts [format "pins_wrangel_rte: %d pins in the logic band from %.1f to %.1f um" $count $band_low $band_high]
save_stage
