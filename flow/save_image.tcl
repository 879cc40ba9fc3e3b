# Picture of a placed layout

source flow/read_layout.tcl

# Draw cells, macros and the upper grid layers
proc draw_layout {path resolution} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/Metal5" visible true
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $resolution $path
}

file mkdir build/$level/reports
set resolution [expr {$level eq "wrangel_rte" ? 2.0 : 1.0}]
gui::show [list draw_layout [file normalize build/$level/reports/$stage.png] $resolution] false
