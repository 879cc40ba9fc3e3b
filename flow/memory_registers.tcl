# Memory read-capture and test stage registers

# Find each memory's read-data registers
# A register whose D pin is on a net that a memory output drives captures that bit. Each goes above its own pin,
# in the channel over the strip, so that the read path (5.3 ns from clock to data at the slow corner) keeps its
# wire short.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set captures {}
foreach memory [$block getInsts] {
    if {[[$memory getMaster] getName] ni $sram_masters} continue
    foreach iterm [$memory getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {![[$register getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} continue
            lassign [$iterm getAvgXY] found x y
            set top [[$memory getBBox] yMax]
            lappend captures [list $x $top $register [$memory getName] [[$iterm getMTerm] getName]]
        }
    }
}
if {![llength $captures]} { error "memory_registers: no memory output drives a register" }

# Find the rows of each channel
# A channel's rows start above the strip's keep-out, and the first register_rows of them take the registers.
proc channel_rows {top {count ""}} {
    global block dbu register_rows
    if {$count eq ""} { set count $register_rows }
    set rows {}
    foreach row [$block getRows] {
        set bottom [[$row getBBox] yMin]
        if {$bottom >= $top + round(2.0 * $dbu)} { lappend rows [list $bottom $row] }
    }
    return [lmap entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$count - 1}]] { lindex $entry 1 }]
}

# Fix a register in the row where it lands nearest its wanted left edge, after the registers already in that row
# Each row keeps its next free site, so that none overlaps another. Returns the place and row, or nothing without a row.
set site [expr {round(0.48 * $dbu)}]
proc place_in_rows {register wanted rows} {
    global next_free site
    set best ""
    foreach channel_row $rows {
        set row_left [[$channel_row getBBox] xMin]
        set key [$channel_row getName],[[$channel_row getBBox] yMin]
        if {![info exists next_free($key)]} { set next_free($key) $row_left }
        set place [expr {$row_left + int(ceil(double(max($wanted, $next_free($key)) - $row_left) / $site)) * $site}]
        set cost [expr {abs($place - $wanted)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $place $channel_row $key] }
    }
    if {$best eq ""} { return {} }
    lassign $best cost place channel_row key
    $register setOrient [$channel_row getOrient]
    $register setLocation $place [[$channel_row getBBox] yMin]
    $register setPlacementStatus FIRM
    set next_free($key) [expr {$place + [[$register getMaster] getWidth]}]
    return [list $place $channel_row]
}

# Put each register over its pin, west to east
set record {}
set farthest 0
foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture x top register memory pin
    set width [[$register getMaster] getWidth]
    set landed [place_in_rows $register [expr {$x - $width / 2}] [channel_rows $top]]
    if {![llength $landed]} { error "memory_registers: no channel row above $memory" }
    lassign $landed place channel_row
    set distance [expr {abs($place + $width / 2 - $x) + abs([[$channel_row getBBox] yMin] - $top)}]
    set farthest [expr {max($farthest, $distance)}]
    lappend record [list [$register getName] $memory $pin [ord::dbu_to_microns $place] \
        [ord::dbu_to_microns [[$channel_row getBBox] yMin]] [ord::dbu_to_microns $distance]]
}

# Put each memory's test stage registers over the memory, in the rows above its read-capture registers
# The stage drives the memory's BIST inputs and compares the word of the read-capture registers. Each register goes
# over the memory pins that it drives, or else over the read-capture registers that it reads, or else over the
# memory's middle. The stage takes as many rows as its registers fill to test_row_fill, so that its logic, which the
# placer draws to the fixed registers, and the clock tree's leaves find room beside them. A region would keep the
# leaves out of the channel, since the legalizer places no other cell inside one.
foreach entry $record { set capture_x([lindex $entry 0]) [expr {round([lindex $entry 3] * $dbu)}] }
array set channel_register_rows {}
set memories [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $sram_masters ? [list [[$inst getBBox] xMin] $inst] : [continue]} }]
foreach memory [lmap entry [lsort -integer -index 0 $memories] { lindex $entry 1 }] {
    set wrapper [join [lrange [split [$memory getName] .] 0 end-1] .]
    set prefix $wrapper.$memory_test_stage.
    set registers [lmap inst [$block getInsts] {
        expr {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential] &&
            ![get_property [sta::db_to_sta_inst $inst] is_clock_gate] ? $inst : [continue]} }]
    if {![llength $registers]} { error "memory_registers: no registers of the test stage $prefix* over [$memory getName]" }
    set box [$memory getBBox]
    set top [$box yMax]

    # Find where each register wants to stand
    set wanted {}
    set width 0
    foreach register $registers {
        set xs {}
        set pin -
        foreach iterm [$register getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [sta::find_pin [$register getName]/[[$iterm getMTerm] getName]]
            foreach end [get_fanout -from $source -endpoints_only -flat] {
                if {[get_full_name [get_property $end instance]] ne [$memory getName]} continue
                set load [$memory findITerm [get_property $end lib_pin_name]]
                lappend xs [lindex [$load getAvgXY] 1]
                set pin [[$load getMTerm] getName]
            }
        }
        if {![llength $xs]} {
            set inputs [lmap iterm [$register getITerms] {
                expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ?
                    [sta::find_pin [$register getName]/[[$iterm getMTerm] getName]] : [continue]} }]
            foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                if {[catch {get_full_name [get_property $start instance]} name]} continue
                if {[info exists capture_x($name)]} { lappend xs $capture_x($name) }
            }
        }
        if {![llength $xs]} { set xs [list [expr {([$box xMin] + [$box xMax]) / 2}]] }
        lappend wanted [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $register $pin]
        incr width [[$register getMaster] getWidth]
    }

    # Take the rows above the read-capture registers that the stage needs
    set span [expr {[$box xMax] - [$box xMin]}]
    set count [expr {int(ceil(double($width) / ($span * $test_row_fill)))}]
    set rows [lrange [channel_rows $top [expr {$register_rows + $count}]] $register_rows end]
    if {[llength $rows] < $count || [[[lindex $rows end] getBBox] yMax] > $top + $strip_channel} {
        error "memory_registers: the test stage of [$memory getName] needs $count rows above its read-capture\
            registers, more than its channel holds"
    }
    set channel_register_rows($top) [expr {max($register_rows + $count, [info exists channel_register_rows($top)] ?
        $channel_register_rows($top) : 0)}]

    # Put each register in the row where it lands nearest its place, west to east
    set stage_farthest 0
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry x register pin
        set left [expr {$x - [[$register getMaster] getWidth] / 2}]
        lassign [place_in_rows $register $left $rows] place channel_row
        set distance [expr {abs($place - $left) + abs([[$channel_row getBBox] yMin] - $top)}]
        set stage_farthest [expr {max($stage_farthest, $distance)}]
        lappend record [list [$register getName] [$memory getName] $pin [ord::dbu_to_microns $place] \
            [ord::dbu_to_microns [[$channel_row getBBox] yMin]] [ord::dbu_to_microns $distance]]
    }
    puts [format "memory_registers: %d test stage registers over %s in %d rows, the farthest %.1f um from its place" \
        [llength $registers] [$memory getName] $count [ord::dbu_to_microns $stage_farthest]]
}

# Record the registers' sites
set handle [open $build_dir/memory_registers.txt w]
puts $handle "# Generated by flow/memory_registers.tcl: register, memory, pin or -, x and y in um, distance from the pin or place in um"
foreach entry $record { puts $handle [join $entry "\t"] }
close $handle
puts [format "memory_registers: %d read-capture registers fixed above their pins, the farthest %.1f um away" \
    [llength $captures] [ord::dbu_to_microns $farthest]]
