# Scan chain stitching by location

source flow/common.tcl
source flow/checks.tcl
open_stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

# Group the scan flops by clock
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [lmap twin [array names scan_twin] { set scan_twin($twin) }]} continue
    set clock [clock_source [$inst findITerm CLK]]
    lappend domain($clock) $inst
}

# Order flops along a path that goes north on the west side of the region and comes back south on the east,
# snaking through the rows, so that the chain starts and ends near the pins
proc route_order {insts} {
    set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / 3780}]
        if {$x < $split} {
            set key [list 0 $row [expr {$row % 2 ? -$x : $x}]]
        } else {
            set key [list 1 [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
        }
        lappend keyed [list {*}$key $inst]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 3 }]
}

# Keep each synchronizer's first stage right before its second
# The first stage then feeds only the next flop, and no chain ends on it.
proc keep_synchronizers {order} {
    global synchronizer_stages
    foreach {first second} $synchronizer_stages {
        foreach inst [lsearch -all -inline -glob $order *] {
            set name [$inst getName]
            set at [string first ".$first\$" $name]
            if {$at < 0} continue
            set prefix [string range $name 0 $at]
            set follower ""
            foreach other $order {
                if {[string match "${prefix}$second\$*" [$other getName]]} { set follower $other }
            }
            if {$follower eq ""} { error "scan_stitch: no second stage after $name" }
            set order [lsearch -all -inline -not -exact $order $inst]
            set order [linsert $order [lsearch -exact $order $follower] $inst]
        }
    }
    return $order
}

# Net on a pin, made if the pin has none
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Remove the tie that drove a scan output in the RTL once nothing else reads it, else free the port's name
proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        $net rename "tie_[$net getId]"
        return
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} return
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Share each clock's flops among its chains and stitch them
foreach clock [lsort -unique [lmap chain $scan_chains { lindex $chain 1 }]] {
    set chains [lsearch -all -inline -index 1 $scan_chains $clock]
    if {![info exists domain($clock)]} { error "scan_stitch: no scan flops on $clock" }
    set flops $domain($clock)
    set xs [lsort -integer [lmap inst $flops { lindex [$inst getLocation] 0 }]]
    set count [llength $chains]
    set parts {}
    for {set index 0} {$index < $count} {incr index} { lappend parts {} }
    foreach inst $flops {
        set x [lindex [$inst getLocation] 0]
        set part [expr {min($count - 1, [lsearch -sorted -integer -bisect $xs $x] * $count / [llength $xs])}]
        lset parts $part [concat [lindex $parts $part] [list $inst]]
    }
    foreach chain $chains part $parts {
        lassign $chain name clock_name scan_in scan_out
        set order [keep_synchronizers [route_order $part]]
        set previous [[$block findBTerm $scan_in] getNet]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q]]
        }
        set port [$block findBTerm $scan_out]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        drop_tie $tied
        puts "scan_stitch: chain $name on $clock, [llength $order] flops from $scan_in to $scan_out"
    }
}
# Take the tiles' chains to the macro's scan outputs
foreach entry $tile_chain_outputs {
    lassign $entry name pin port_name
    set iterm [[$block findInst $name] findITerm $pin]
    set port [$block findBTerm $port_name]
    set tied [$port getNet]
    $port disconnect
    $port connect [net_of $iterm]
    drop_tie $tied
}
if {[llength $tile_chain_outputs]} { puts "scan_stitch: [llength $tile_chain_outputs] tile chains taken to the scan outputs" }

unset -nocomplain domain(clk) domain(pclk)
foreach clock [array names domain] {
    error "scan_stitch: [llength $domain($clock)] scan flops clocked from '$clock' belong to no chain"
}

check_flow
save_stage
