# Lane bit-slice placement

source flow/common.tcl
open_stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the lane pipeline registers
# A lane register sits under a lane instance and its name starts with a stage prefix (s05_h1_q[3], with the
# brackets escaped in the database). Words that
# end in _i or _q belong to that half of the columns, and the shared words (phase, gain, valid) spread over all.
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {![string match "*$lane_pattern*" $name]} continue
    set leaf [lindex [split $name .] end]
    if {![regexp {^s(\d\d)_(\w+?)((?:\\?\[\d+\\?\])*)(?:\$|$)} $leaf -> stage word indexes]} continue
    set indexes [regexp -all -inline {\d+} $indexes]
    set bit [expr {[llength $indexes] ? [lindex $indexes end] : 0}]
    set lane [string range $name 0 [expr {[string last . $name] - 1}]]
    set key [list $lane $stage $word [lrange $indexes 0 end-1]]
    dict lappend words $key [list $bit $inst]
    lappend registers $inst
}
if {![llength $registers]} { error "bit_slices: no lane pipeline registers found" }

# Find the column of each bit from the window pins below it
set column_count 24
for {set column 0} {$column < $column_count} {incr column} {
    set half [expr {$column < 12 ? 0 : 12}]
    set bit [expr {$column % 12}]
    set sum 0
    for {set sample 0} {$sample < 8} {incr sample} {
        set pin [[$block findBTerm "win_data\[[expr {24 * $sample + $half + $bit}]\]"] getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    }
    set column_x($column) [expr {$sum / 8 / $dbu}]
}
set column_width [expr {($column_x(23) - $column_x(0) - $column_x(12) + $column_x(11)) / 22}]

# Sort the bits into stage and column
# A word wider than its half is spread over it by significance, so its LSB stays in the first column.
set stages {}
dict for {key bits} $words {
    lassign $key lane stage word
    set width [expr {[tcl::mathfunc::max {*}[lmap entry $bits { lindex $entry 0 }]] + 1}]
    if {[string match *_i $word]} {
        set first 0
        set span 12
    } elseif {[string match *_q $word]} {
        set first 12
        set span 12
    } else {
        set first 0
        set span $column_count
    }
    foreach entry [lsort -integer -index 0 $bits] {
        lassign $entry bit inst
        set column [expr {$first + int(($bit + 0.5) * $span / $width)}]
        lappend slice($stage,$column) $inst
    }
    if {$stage ni $stages} { lappend stages $stage }
}
set stages [lsort $stages]

# Size the slots
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set row_height 3.78
set site_width 0.48
set flop_width [expr {[tcl::mathfunc::max {*}[lmap inst $registers { [$inst getMaster] getWidth }]] / double($dbu)}]
set per_row [expr {max(1, int(0.75 * $column_width / $flop_width))}]
set lane_rows [expr {int($lane_share * $core_height / $row_height)}]
set needed 0
foreach stage $stages {
    set most 0
    foreach key [array names slice $stage,*] {
        set most [expr {max($most, [llength $slice($key)])}]
    }
    set stage_rows($stage) [expr {int(ceil(double($most) / $per_row))}]
    incr needed $stage_rows($stage)
}
set spare [expr {max(0, $lane_rows - $needed)}]

# Keep the columns apart where crowded pins pulled them together
set entries [lmap column [lsort -integer [array names column_x]] { list $column $column_x($column) }]
set die [$block getDieArea]
array set column_x [spread_pins $entries 0 [expr {[$die xMax] / double($dbu)}] [expr {($per_row + 0.5) * $flop_width}] $site_width]
set gap [expr {$spare / [llength $stages]}]
if {$needed > $lane_rows} {
    puts "bit_slices: the registers need $needed rows, more than the $lane_rows of the lane's share; the lane grows north"
}

# Place each stage's band, stages running north
# Registers sit at the left of their column, one or more to a row, and leave the rest of the row to the logic.
set rows [$block getRows]
set row 0
set placed 0
set record {}
foreach stage $stages {
    incr row $gap
    foreach key [array names slice $stage,*] {
        set column [lindex [split $key ,] 1]
        set insts $slice($key)
        set left [expr {$column_x($column) - $per_row * $flop_width / 2}]
        set index 0
        foreach inst $insts {
            set y [expr {$core_bottom + ($row + $index / $per_row) * $row_height}]
            set x [expr {$left + ($index % $per_row) * $flop_width}]
            set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
            set row_object [lindex $rows [expr {$row + $index / $per_row}]]
            $inst setOrient [$row_object getOrient]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            lappend record [list [$inst getName] $x $y]
            incr index
            incr placed
        }
    }
    incr row $stage_rows($stage)
}

# Record the scripted sites
set handle [open $build_dir/bit_slices.txt w]
puts $handle "# Generated by flow/bit_slices.tcl: instance, x and y of each scripted register in um"
foreach entry $record { puts $handle [join $entry "\t"] }
close $handle

puts "bit_slices: $placed registers in [llength $stages] stages, $column_count columns of [format %.2f $column_width] um,\
      $per_row to a row, $gap spare rows before each stage"
save_stage
