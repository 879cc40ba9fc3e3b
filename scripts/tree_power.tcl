# Free clock tree's size and power at one stage

source flow/common.tcl
set corner typ
open_stage $::env(STAGE) $corner
set block [ord::get_db_block]
estimate_parasitics [expr {$::env(STAGE) eq "11_global_route" ? "-global_routing" : "-placement"}]
set_propagated_clock [all_clocks]

# Walk each clock from its port through buffers and inverters, down to the gates, registers and blocks
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
set buffers {}
set sinks {}
set depths {}
proc walk {net depth} {
    global buffers sinks depths
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [sta::db_to_sta_inst $inst]
        if {![[$inst getMaster] isBlock] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            lappend buffers $inst
            walk [output_net $inst] [expr {$depth + 1}]
        } else {
            set kind [expr {[[$inst getMaster] isBlock] ? "block" :
                ([get_property $cell is_clock_gate] ? "gate" : "register")}]
            dict lappend sinks $kind $inst
            lappend depths $depth
        }
    }
}
foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    walk [$port getNet] 0
}

# Sum the power of the free tree's buffers and of the gates that it drives
# The free tree switches at every edge, so its power does not depend on the workload. The registers' clock pins are
# counted with the registers.
proc power_of {insts} {
    set total {0 0 0 0}
    foreach inst $insts {
        set parts [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]]
        set total [lmap sum $total part $parts { expr {$sum + $part} }]
    }
    return $total
}
set masters {}
foreach inst $buffers { dict incr masters [[$inst getMaster] getName] }
set gates [expr {[dict exists $sinks gate] ? [dict get $sinks gate] : {}}]
lassign [power_of $buffers] internal switching leakage total
lassign [power_of $gates] - - - gate_total
puts [format "tree_power: %s %s, %d buffers in %d stages, %s" $::env(LEVEL) $::env(STAGE) [llength $buffers] \
    [tcl::mathfunc::max {*}$depths] [join [lmap {name count} [lsort -stride 2 $masters] { list $name $count }] ", "]]
foreach kind {register gate block} {
    puts [format "tree_power: %5d %s pins on the free tree" \
        [expr {[dict exists $sinks $kind] ? [llength [dict get $sinks $kind]] : 0}] $kind]
}
puts [format "tree_power: free tree buffers %.3f mW (internal %.3f, switching %.3f), gates %.3f mW at %s" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$gate_total * 1e3}] $corner]
