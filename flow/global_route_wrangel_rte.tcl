# Macro global route, timing repair and antennas

source flow/common.tcl
source flow/checks.tcl
source flow/memory_hold.tcl
set ::clock_tree_built 1
open_stage "" $repair_corners
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Lay the TopMetal1 tracks at its wire pitch
# The technology's pitch of 2.28 um puts neighbouring wires closer than the layer's spacing of 1.64 um.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $top_layer]
set top_pitch [ord::dbu_to_microns [expr {[$top_layer getWidth] + [$top_layer getSpacing]}]]
make_tracks TopMetal1 -x_offset [expr {$top_pitch / 2}] -x_pitch $top_pitch -y_offset [expr {$top_pitch / 2}] \
    -y_pitch $top_pitch

# Keep less capacity back on the lower layers than placement did
# Every wire to the two lower memory strips crosses the strips above on TopMetal1 alone, whose wide spacing leaves
# fewer tracks than wires there. Metal2 to Metal5 get more room to lead the rest round the strips' ends, and
# TopMetal1 keeps its reserve, without which the detailed route over the strips did not close.
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.05 TopMetal1 0.15}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the gcell grid
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Protect long gate nets with diodes
repair_antennas $antenna_cell -ratio_margin $antenna_margin

# Repair timing on the routed wires
# Slew and load keep a margin as well, since sign-off reads the slow corner's wires heavier and detailed routing
# adds detours. The memories' inputs allow only 0.6 ns of slew.
estimate_parasitics -global_routing
report_stage ${::env(STAGE)}_before_repair
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
hold_at_memory_pins $memory_hold_margin -global_routing
repair_timing -hold -hold_margin $hold_margin

# Size the buffers behind the memories' outputs for their wires
# The memories' Liberty limits each output to 6.4e-14 pF, which repair meets with the smallest buffer right at
# the pin. Where that buffer's wire runs farther than the read-capture register above the pin, it is too slow for
# the read path, and a stronger one takes its place.
set stronger [[ord::get_db] findMaster $memory_output_buffer]
set strengthened 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set buffer [$load getInst]
            if {![$load isInputSignal] || [[$buffer getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
            set output [lindex [lmap pin [$buffer getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
            set span 0
            lassign [$output getAvgXY] found x0 y0
            foreach sink [[$output getNet] getITerms] {
                lassign [$sink getAvgXY] found x y
                set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
            }
            if {$span <= round($memory_output_reach * [[ord::get_db_tech] getDbUnitsPerMicron])} {
                incr kept
                continue
            }
            $buffer swapMaster $stronger
            incr strengthened
        }
    }
}
puts "global_route: $strengthened buffers at the memories' outputs strengthened, $kept left as repair sized them"
detailed_placement
global_route -end_incremental

# Repair setup again on the routes that the changed nets took
# The repair times the nets that it changes on estimates from placement, and their routes can run round the
# strips: in the build after run r19 the repair ended at +0.396 ns, and the routed result read -6.319 ns, on a
# size-1 gate of the chain of failing bits whose net went round. One more round took a trial build from -9.285 to
# -1.396 ns, and two more rounds after it read -1.870 and -1.684 ns, so one round is set.
estimate_parasitics -global_routing
for {set round 1} {$round <= $route_repair_rounds && [sta::worst_slack -max] < $route_setup_margin} {incr round} {
    puts [format "global_route: setup %.3f ns on the changed nets' routes, repair round %d" \
              [sta::worst_slack -max] $round]
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
    hold_at_memory_pins $memory_hold_margin -global_routing
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Protect the nets that the repair rerouted
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

check_placement -verbose
estimate_parasitics -global_routing
report_stage
save_stage
