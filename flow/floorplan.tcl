# Floorplan

source flow/common.tcl
open_stage 1_synth
source build/plan.tcl

# Remove synthesis buffers
# Placement builds its own trees from the placed loads.
remove_buffers

# Size the die from the plan
if {$level eq "rte_tile"} {
    set die_width $plan_tile_width
    set die_height $plan_tile_height
    set margin_x $plan_tile_margin_x
    set margin_y $plan_tile_margin_y
} else {
    set die_width $plan_die_width
    set die_height $plan_die_height
    set margin_x $plan_margin_x
    set margin_y $plan_margin_y
}
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_right $core_top]

# Lay tracks on the cells' grid
# The kit's pitches miss the rows, so the lower layers take the site width and the row's track pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach layer {TopMetal1 TopMetal2} {
    set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    make_tracks $layer -x_offset [expr {$pitch / 2}] -x_pitch $pitch -y_offset [expr {$pitch / 2}] -y_pitch $pitch
}

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_right - $margin_x}] [expr {$core_top - $margin_y}]]
save_stage 2_floorplan
