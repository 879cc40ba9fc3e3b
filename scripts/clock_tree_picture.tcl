# Picture of a clock tree

source flow/common.tcl
read_views slow
read_def $build_dir/$::env(STAGE).def
set block [ord::get_db_block]
set out $::env(IMAGE)

# Walk the tree from the clock port, stage by stage
set stage_of [dict create]
set net_stage [dict create]
set gates {}
foreach load [clock_tree_walk [[$block findBTerm clk] getNet]] {
    lassign $load kind inst iterm parent stage output
    if {$kind eq "sink"} continue
    if {$kind eq "gate"} { lappend gates $inst }
    dict set stage_of [$inst getName] $stage
    dict set net_stage [[$output getNet] getName] $stage
}
set deepest [tcl::mathfunc::max {*}[dict values $stage_of]]
puts "clock_tree_picture: [dict size $stage_of] cells in $deepest stages, [llength $gates] of them gates"

# Number and noun
proc counted {count noun} {
    return "$count $noun[expr {$count == 1 ? {} : {s}}]"
}

# Colour each stage, name each gate, and write the legend
# The highlight groups give eight colours: the first six stages take one each, the stages between share the seventh
# and the leaves take the last.
proc draw {} {
    global block stage_of net_stage deepest gates out level
    set scale [expr {$level eq "wrangel_rte" ? 2.5 : 1.0}]
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true
    dict for {name stage} $stage_of {
        gui::highlight_inst $name [expr {$stage == $deepest ? 7 : min($stage - 1, 6)}]
    }
    dict for {name stage} $net_stage {
        if {$stage == 0 || $stage >= $deepest} continue
        gui::highlight_net $name [expr {min($stage - 1, 6)}]
    }
    set dbu [$block getDbUnitsPerMicron]
    # Move a gate's name down where it would cover another's
    set taken {}
    foreach gate $gates {
        lassign [$gate getLocation] x y
        set x [expr {$x / double($dbu) + 4 * $scale}]
        set y [expr {$y / double($dbu)}]
        foreach spot $taken {
            lassign $spot other_x other_y
            if {abs($x - $other_x) < 200 * $scale && abs($y - $other_y) < 14 * $scale} { set y [expr {$other_y - 14 * $scale}] }
        }
        lappend taken [list $x $y]
        set label [string map {\\ {} .u_cell {} .u_gate gate _gate {}} [$gate getName]]
        add_label -position [list $x $y] -color white -size 16 "[dict get $stage_of [$gate getName]]: $label"
    }
    set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
    set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set right [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set y [expr {$top - 12 * $scale}]
    for {set stage 1} {$stage <= $deepest} {incr stage} {
        set group [expr {$stage == $deepest ? 7 : min($stage - 1, 6)}]
        set names [dict keys [dict filter $stage_of value $stage]]
        set count [llength $names]
        set gated [llength [lmap gate $gates { expr {[dict get $stage_of [$gate getName]] == $stage ? 1 : [continue]} }]]
        add_label -position [list [expr {$right - 215 * $scale}] $y] -color [lindex $colours $group] -size 24 \
            "stage $stage: [counted [expr {$count - $gated}] buffer], [counted $gated gate]"
        set y [expr {$y - 22 * $scale}]
    }
    save_image -resolution $scale $out
}
gui::show draw false
