# Macro clock tree, timing repair and tile antennas

source flow/common.tcl
source flow/checks.tcl
source flow/memory_hold.tcl
open_stage "" $repair_corners
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Buffer the ports, so that no port that switches meets logic directly
# The port buffers are held through the repairs, which otherwise take out buffers that do not pay: in run r27 setup
# repair after the tree removed 2,745 buffers, five of them at APB inputs, and sign-off's port buffer check failed.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && [string match sg13g2_buf_* [$master getName]] && ![$inst isDoNotTouch]} {
            set_dont_touch [get_cells [$inst getName]]
            incr port_buffers
        }
    }
}
puts "cts: $port_buffers port buffers held through the repairs"

# Give every constant pin a tie cell of its own
# Placement drives the memories' tied pins from two tie cells through long buffer trees, whose wires crowd the
# channels between the memory strips. The trees' loads go back onto their tie cell's net, the buffers are
# deleted, and each pin then gets a tie cell next to it.
set constant_buffers 0
set ties [lmap inst [$block getInsts] { expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach tie $ties {
    set root [[lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    set nets [list $root]
    set buffers {}
    set loads {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![llength [[$output getNet] getBTerms]]} {
                lappend buffers $inst
                lappend nets [$output getNet]
            } elseif {$net ne $root} {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $root
        $inst setDoNotTouch $kept
    }
    foreach inst $buffers {
        set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        set net [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    incr constant_buffers [llength $buffers]
}
repair_tie_fanout -separation $tie_separation
detailed_placement
puts "cts: $constant_buffers buffers of constants removed"

# Hang the DAC port registers on a branch of their own
# The branch buffer is kept through the tree and repair, so that the tree balances the branch as one sink group
# against the mean arrival and the port registers never follow the latest tile. Registers on a gated clock get a
# branch under their gate.
set dac_registers [get_cells $dac_register_pattern]
set dac_clock_pins [get_pins -of_objects $dac_registers -filter "name == CLK"]
set dac_nets [lsort -unique [lmap pin $dac_clock_pins { get_full_name [get_nets -of_objects $pin] }]]
foreach net $dac_nets {
    set pins [lmap pin $dac_clock_pins { expr {[get_full_name [get_nets -of_objects $pin]] eq $net ? $pin : [continue]} }]
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set branch_location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
    set dac_branch [insert_buffer -buffer_cell $dac_branch_cell -net $net -load_pins $pins \
        -location $branch_location -buffer_name dac_clock_branch -net_name dac_clock]
    set_dont_touch $dac_branch
    puts "cts: [llength $pins] DAC port registers of $net on [get_full_name $dac_branch]"
}

# Find each clock's port and every gate behind it, and record each gated group before the tree is built
set gates [find_clock_gates]

# Take the memories' clock pins off the clock
# The tree builder would give the memories a tree of their own, clocked apart from the registers that read them.
# Every memory pin on a clock net counts, so that the BIST clock pins go with the functional ones.
set clock_network {}
foreach net $clock_nets { clock_sinks $net clock_network }
foreach gate $gates { clock_sinks [clock_output $gate] clock_network }
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] ni $clock_network} continue
        lappend memory_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# Fail where one memory's clock pins are on different clock nets, which no one leaf could serve
foreach inst [lsort -unique [lmap entry $memory_clock_pins { [lindex $entry 0] getInst }]] {
    set nets [lsort -unique [lmap entry $memory_clock_pins {
        expr {[[lindex $entry 0] getInst] eq $inst ? [[lindex $entry 1] getName] : [continue]} }]]
    if {[llength $nets] > 1} { error "cts: the clock pins of [$inst getName] are on [join $nets {, }]" }
}

# Build the tree
# The tiles' clock pins are served earlier by the insertion delay that their timing views give. Gates are placed
# by the builder and never copied, so that a stopped gate also stops every buffer below it.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -max_slew $clock_slew_aim -no_gate_clones

# Hang each memory on the leaf of its own registers nearest its clock pins
# The memory then shares its clock with the registers that read it and those that drive it, so that neither its
# read nor its address and data inputs lose time to skew. All clock pins of one memory go on one leaf. A leaf
# serves only with loads to spare under the kit's fanout limit. Where no leaf of the memory's own registers has
# room within memory_leaf_reach of its clock pins, the nearest leaf of any registers with room takes the memory.
# The registers that drive its functional inputs stand in the logic band, and their leaves would give the memory a
# long clock wire.
set memory_leaves {}
foreach key [lsort -unique [lmap entry $memory_clock_pins { list [[lindex $entry 0] getInst] [lindex $entry 1] }]] {
    lassign $key inst clock_net
    set pins [lmap entry $memory_clock_pins {
        expr {[[lindex $entry 0] getInst] eq $inst && [lindex $entry 1] eq $clock_net ? [lindex $entry 0] : [continue]} }]
    lassign [[lindex $pins 0] getAvgXY] found x y

    # Find the leaves below the pins' clock net, and those of the memory's own registers
    set below {}
    clock_sinks $clock_net below
    set leaves {}
    foreach net $below {
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} { lappend leaves $net; break }
        }
    }
    set terminals [get_pins -of_objects [get_cells [$inst getName]]]
    set outputs [lmap pin $terminals { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
    set inputs [lmap pin $terminals {
        expr {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni
            [lmap iterm $pins { [$iterm getMTerm] getName }] ? $pin : [continue]} }]
    set own_registers [concat [get_fanout -from $outputs -flat -endpoints_only] \
        [get_fanin -to $inputs -flat -startpoints_only]]
    set capture_nets [lsort -unique [lmap pin $own_registers {
        if {[catch {get_property $pin instance} cell] || $cell eq ""} continue
        set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
        expr {$clock_pin eq "NULL" ? [continue] : [$clock_pin getNet]} }]]

    # Take the nearest leaf with room, one of the memory's own registers first
    set best ""
    set nearest_own ""
    foreach net $leaves {
        set loads [llength [lsearch -all [lmap load [$net getITerms] { $load isInputSignal }] 1]]
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        set other [expr {$net ni $capture_nets || $gap > round($memory_leaf_reach * $dbu)}]
        if {!$other && ($nearest_own eq "" || $gap < [lindex $nearest_own 1])} { set nearest_own [list $net $gap] }
        if {$loads + [llength $pins] > $clock_cluster_size} continue
        if {$best eq "" || $other < [lindex $best 1] || ($other == [lindex $best 1] && $gap < [lindex $best 2])} {
            set best [list $net $other $gap $loads]
        }
    }

    # Give the memory a leaf of its own beside a full one of its own registers, on the same parent net
    # A memory with four clock pins often finds every leaf of its registers full, and any other leaf with room may
    # lie far away and at another arrival. The new leaf takes the full leaf's cell, place and parent.
    if {($best eq "" || [lindex $best 1]) && $nearest_own ne ""} {
        set full_leaf [[[lindex $nearest_own 0] getFirstOutput] getInst]
        set input [lindex [lmap iterm [$full_leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set parent [$input getNet]
        set parent_loads [llength [lsearch -all [lmap load [$parent getITerms] { $load isInputSignal }] 1]]
        if {$parent_loads < $clock_cluster_size} {
            set name [string map {. _} [$inst getName]]_clock
            set leaf [odb::dbInst_create $block [$full_leaf getMaster] ${name}_leaf]
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] connect $parent
            [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
            $leaf setLocation {*}[$full_leaf getLocation]
            $leaf setPlacementStatus PLACED
            set best [list $net 0 [lindex $nearest_own 1] 0 ", beside a full leaf of its own registers"]
            puts "cts: [$inst getName] gets leaf [$leaf getName] beside the full [$full_leaf getName] on [$parent getName]"
        }
    }
    if {$best eq ""} { error "cts: no leaf below [$clock_net getName] has room for [$inst getName]" }
    lassign $best net other gap loads relation
    if {$relation eq ""} {
        set relation [expr {$other ? ", none of them its own within reach" : ", its own registers among them"}]
    }
    foreach iterm $pins { $iterm connect $net }
    $inst setDoNotTouch 1
    lappend memory_leaves [list $inst $net [lmap iterm $pins { [$iterm getMTerm] getName }]]
    puts [format "cts: %s on %s with %d registers%s, %.1f um from its leaf buffer" [$inst getName] [$net getName] \
        $loads $relation [ord::dbu_to_microns $gap]]
}

# Size each memory's leaf buffer up until the slew at the memory meets the aim
# The builder sized the leaf for its registers alone, and the memory adds its pins and the wire to them.
estimate_parasitics -placement
foreach entry $memory_leaves {
    lassign $entry inst net names
    set driver [[$net getFirstOutput] getInst]
    set pins [lmap pin [get_pins -of_objects [get_cells [$inst getName]]] {
        expr {[get_property $pin lib_pin_name] in $names ? $pin : [continue]} }]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    set start [[$driver getMaster] getName]
    while {$slew > $clock_slew_aim} {
        set next [lindex $clock_buffers [expr {[lsearch $clock_buffers [[$driver getMaster] getName]] + 1}]]
        if {$next eq ""} break
        $driver swapMaster [[ord::get_db] findMaster $next]
        estimate_parasitics -placement
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    }
    puts [format "cts: %s's leaf buffer %s, %s from %s, slew %.3f ns at the memory" [$inst getName] [$driver getName] \
        [[$driver getMaster] getName] $start $slew]
}
global_connect
detailed_placement

# Keep every gated group whole under its own gate, and hold every clock net to the kit's fanout limit
set tree_nets [check_clock_nets $gates $clock_cluster_size]

# Report the roots and the gates
report_clock_roots $gates
puts "cts: [llength $memory_clock_pins] memory clock pins on leaves of the tree, [llength $tree_nets] clock nets within the\
      fanout limit of $clock_cluster_size"
report_clock_skew

# Time the ports against the built tree
# The port budgets count from the mean clock arrival at the registers, which the constraints read only once the
# tree stands, so they are read again here.
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Buffer the tile chains' outputs next to the tiles
# Each drives a scan output port across the die, and repair does not buffer the wire behind a block's pin.
foreach chain $tile_chain_outputs {
    lassign $chain instance pin port
    set iterm [[$block findInst $instance] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - round(10.0 * $dbu)}]]]
    set name [string map {[ _ ] {}} $port]
    [$iterm getInst] setDoNotTouch 0
    insert_buffer -buffer_cell $tile_output_buffer -net [[$iterm getNet] getName] -location $location \
        -buffer_name ${name}_tile_buffer -net_name ${name}_tile
    [$iterm getInst] setDoNotTouch 1
}

# Give the gates' reset terms a net of their own from the reset synchronizer
# The synchronizer's output reaches every register's reset through a deep tree of slew buffers, and a gate's enable
# must settle before the gate's own clock, which comes early. The first build with the reset terms missed setup by
# 0.672 ns at a waypoint memory's bits gate, 40 buffers down that tree. The gate logic's pins on the tree move to a
# buffer at the synchronizer, which repair then spreads to the gates alone.
set synchronizer [$block findInst $gate_reset_register]
if {$synchronizer eq "NULL"} { error "cts: no register $gate_reset_register" }
set bypass [lindex [lmap iterm [[clock_output $synchronizer] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set reset_root [clock_output $bypass]
set reset_nets [list $reset_root]
set reset_loads {}
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    foreach iterm [[lindex $reset_nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [get_property [sta::db_to_sta_inst $inst] is_buffer]} {
            lappend reset_nets [clock_output $inst]
        } else {
            lappend reset_loads $iterm
        }
    }
}
set gate_reset_pins {}
foreach gate $gates {
    foreach cell [get_fanin -to [get_pins [$gate getName]/GATE] -flat -only_cells -levels 2] {
        foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
            if {$iterm in $reset_loads && $iterm ni $gate_reset_pins} { lappend gate_reset_pins $iterm }
        }
    }
}
foreach iterm $gate_reset_pins {
    $iterm disconnect
    $iterm connect $reset_root
}
lassign [$bypass getLocation] x y
insert_buffer -buffer_cell $gate_reset_buffer -net [$reset_root getName] \
    -load_pins [lmap iterm $gate_reset_pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name gate_reset_buffer \
    -net_name gate_reset
puts "cts: [llength $gate_reset_pins] gate logic pins of [llength $gates] gates moved off the reset tree of\
      [llength $reset_loads] loads onto gate_reset"

# Repair limits, setup and hold
# Setup repair keeps the logic's form, so that the chains of failing bits stay one gate a stage along their strip.
# Rebuilt, the chains' cones took each stage's word into the band on a wire of its own, and the wires crossing the
# upper strip ran round it (run r19's next build, -6.3 ns at global route).
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
hold_at_memory_pins $memory_hold_margin
repair_timing -hold -hold_margin $hold_margin

# Put a diode beside each tile input and beside each gate that a tile drives
# The tile's abstract does not show the gates and drivers behind its pins as the chip's layout has them, so the
# antenna check cannot judge the nets across its edge.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master tile_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
foreach tile [get_cells -filter "ref_name == rte_tile" *] {
    set inst [$block findInst [get_full_name $tile]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x [expr {$y - round(10.0 * $dbu)}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                set gate [$load getInst]
                if {[[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq $antenna_cell} continue
                lassign [$gate getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
global_connect
puts "cts: $diodes diodes at the tiles' pins"

# Legalize the new cells
detailed_placement
check_placement -verbose
check_flow 1

# Report the clock arrival of the port registers, memories and tiles against the mean of all registers
# The DAC branch must stay within its window at every corner.
proc clock_arrival {pin corner} {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}
proc mean_arrival {pins corner} {
    set times [lsearch -all -inline -not [lmap pin $pins { clock_arrival $pin $corner }] {}]
    return [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match sg13g2_* [get_property [$pin instance] ref_name]]} { lappend registers $pin }
}
set memory_pins {}
foreach entry $memory_leaves {
    lassign $entry inst net names
    dict set memory_pins [$inst getName] [lmap pin [get_pins -of_objects [get_cells [$inst getName]]] {
        expr {[get_property $pin lib_pin_name] in $names ? $pin : [continue]} }]
}
set groups [list registers $registers dac_port $dac_clock_pins memories [concat {*}[dict values $memory_pins]] \
    tiles [get_pins u_tile*/clk]]
foreach corner $repair_corners {
    set mean [lindex [mean_arrival $registers $corner] 1]
    foreach {name pins} $groups {
        lassign [mean_arrival $pins $corner] count average low high
        puts [format "cts: %-5s %-10s %5d pins, mean %.3f ns (%+.3f), %.3f to %.3f" $corner $name $count $average \
            [expr {$average - $mean}] $low $high]
        if {$name eq "dac_port" && abs($average - $mean) > $dac_branch_window} {
            error "cts: the DAC port registers are [format %.3f [expr {$average - $mean}]] ns off the mean at $corner"
        }
    }

    # Report the widest spread between the clock pins of one memory
    set widest {0 ""}
    dict for {memory pins} $memory_pins {
        lassign [mean_arrival $pins $corner] count average low high
        if {$high - $low >= [lindex $widest 0]} { set widest [list [expr {$high - $low}] $memory] }
    }
    puts [format "cts: %-5s memory clock pins at most %.4f ns apart within one memory (%s)" $corner {*}$widest]
}

report_stage
save_stage
