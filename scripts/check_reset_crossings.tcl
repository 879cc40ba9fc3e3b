# Reset crossing check

set check_name check_reset_crossings
source scripts/check_common.tcl
source flow/settings/common.tcl

# Clock port and reset port of each domain
set domains {clk pclk}
set domain_reset(clk) rst_n
set domain_reset(pclk) presetn

# Link the macro flat with its tile, from the synthesized netlists
set top_netlist [input TOP_NETLIST build/wrangel_rte/1_synth.v]
set tile_netlist [input TILE_NETLIST build/rte_tile/1_synth.v]
puts "$check_name: netlists $top_netlist and $tile_netlist"
read_liberty [need_file [cell_lib slow]]
foreach lib [sram_libs slow] { read_liberty [need_file $lib] }
read_verilog $tile_netlist
read_verilog $top_netlist
link_design wrangel_rte

# Refuse cells that no Liberty file describes, since the linker keeps them as empty boxes
set empty {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
        lappend empty [get_full_name $cell]
    }
}
if {[llength $empty]} { fail "[llength $empty] cells have no timing view, among them [lrange $empty 0 4]" }
set tiles [get_cells -filter "ref_name == rte_tile" *]
if {![llength $tiles]} { fail "$top_netlist has no instance of rte_tile" }
foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} { fail "[get_full_name $tile] is not linked to the netlist of rte_tile" }
}
set leaves [sta::network_leaf_instances]
puts "$check_name: [llength $leaves] cells, [llength $tiles] tiles"

# Hold scan off
# The reset synchronizers pass their port in scan mode alone, so their outputs are taken from the second stage.
foreach port {scan_mode scan_en} {
    if {[get_ports -quiet $port] eq ""} { fail "the macro has no port $port" }
}
set_case_analysis 0 [get_ports {scan_mode scan_en}]
sta::find_logic_constants

# Sort the pins of every cell in use by their arcs
# A pin with a setup check is data, one with a recovery check an asynchronous set or clear. Any other kind of arc
# fails the check, so that a cell it does not understand is never passed over.
set passing_roles {combinational {tristate enable} {tristate disable}}
set known_roles [concat $passing_roles {{Reg Clk to Q} {Reg Set/Clr} {Latch En to Q} {Latch D to Q} setup hold recovery
    removal width period skew nochange}]
foreach leaf $leaves {
    set cell [sta::Instance_liberty_cell $leaf]
    set cell_name [sta::LibertyCell_name $cell]
    if {[info exists kind($cell_name)]} continue
    set arcs [lmap arc_set [sta::LibertyCell_timing_arc_sets $cell] {
        list [sta::TimingArcSet_role $arc_set] [sta::LibertyPort_name [sta::TimingArcSet_from $arc_set]] \
            [sta::LibertyPort_name [sta::TimingArcSet_to $arc_set]]
    }]
    set clock_ports {}
    foreach arc $arcs {
        lassign $arc role from to
        if {$role ni $known_roles} { fail "$cell_name has an arc of the unknown kind '$role'" }
        if {$role eq "setup"} {
            lappend data_clock($cell_name/$to) $from
            lappend data_ports($cell_name) $to
            lappend clock_ports $from
        }
        if {$role eq "recovery"} { set asynchronous($cell_name/$to) 1 }
    }
    set roles [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
    set gated_clock 0
    foreach arc $arcs {
        if {[lindex $arc 0] eq "combinational" && [lindex $arc 1] in $clock_ports} { set gated_clock 1 }
    }

    # Tell the kind of register, if any
    if {[get_property [lindex [get_lib_cells -quiet */$cell_name] 0] is_memory]} {
        set kind($cell_name) memory
    } elseif {$gated_clock} {
        set kind($cell_name) "clock gate"
    } elseif {"Latch D to Q" in $roles} {
        set kind($cell_name) latch
    } elseif {"Reg Clk to Q" in $roles} {
        set kind($cell_name) flip-flop
    } elseif {"setup" in $roles} {
        fail "$cell_name is a sequential cell of no known kind"
    } else {
        set kind($cell_name) none
    }
    set buffer($cell_name) [expr {[sta::LibertyCell_is_buffer $cell] || [sta::LibertyCell_is_inverter $cell]}]
    if {[info exists data_ports($cell_name)]} { set data_ports($cell_name) [lsort -unique $data_ports($cell_name)] }
}
foreach name [array names data_clock] { set data_clock($name) [lsort -unique $data_clock($name)] }

# Graph edges of a pin, in or out
proc edges {pin direction} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    if {$vertex in {"" NULL}} { return {} }
    set list {}
    if {$direction eq "in"} {
        set iterator [sta::Vertex_in_edge_iterator $vertex]
        while {[sta::VertexInEdgeIterator_has_next $iterator]} { lappend list [sta::VertexInEdgeIterator_next $iterator] }
        sta::VertexInEdgeIterator_finish $iterator
    } else {
        set iterator [sta::Vertex_out_edge_iterator $vertex]
        while {[sta::VertexOutEdgeIterator_has_next $iterator]} { lappend list [sta::VertexOutEdgeIterator_next $iterator] }
        sta::VertexOutEdgeIterator_finish $iterator
    }
    return $list
}

proc cell_of_instance {inst} { sta::LibertyCell_name [sta::Instance_liberty_cell $inst] }

proc cell_of {pin} { cell_of_instance [sta::Pin_instance $pin] }

# Pins of a register by their use
proc register_pins {inst use} {
    global data_ports asynchronous
    set cell_name [cell_of_instance $inst]
    set pins {}
    set iterator [sta::Instance_pin_iterator $inst]
    while {[sta::InstancePinIterator_has_next $iterator]} {
        set pin [sta::InstancePinIterator_next $iterator]
        set port [sta::Pin_port_name $pin]
        switch $use {
            data { set wanted [expr {[info exists data_ports($cell_name)] && $port in $data_ports($cell_name)}] }
            asynchronous { set wanted [info exists asynchronous($cell_name/$port)] }
            output { set wanted [sta::Pin_is_driver $pin] }
        }
        if {$wanted} { lappend pins $pin }
    }
    sta::InstancePinIterator_finish $iterator
    return $pins
}

proc constant {pin} { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }

# Tell whether an edge carries data with scan held off
# With buffers_only set, the only cells crossed are buffers and inverters.
proc passes {edge {buffers_only 0}} {
    global passing_roles buffer
    set role [sta::Edge_role $edge]
    if {$role eq "wire"} { return [expr {![sta::Edge_is_disabled_constant $edge]}] }
    if {$role ni $passing_roles || [sta::Edge_is_disabled_constant $edge]} { return 0 }
    return [expr {!$buffers_only || $buffer([cell_of [sta::Edge_from_pin $edge]])}]
}

# Walk from a pin along the edges that pass, and return the pins where the walk ends
# Pins held constant are left out, so a cone of constants alone ends nowhere.
proc walk {start direction {buffers_only 0}} {
    set seen [dict create $start 1]
    set queue [list $start]
    set ends {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set pin [lindex $queue $index]
        if {[constant $pin]} continue
        set onward 0
        foreach edge [edges $pin $direction] {
            if {![passes $edge $buffers_only]} continue
            set next [expr {$direction eq "in" ? [sta::Edge_from_pin $edge] : [sta::Edge_to_pin $edge]}]
            set onward 1
            if {[dict exists $seen $next]} continue
            dict set seen $next 1
            lappend queue $next
        }
        if {!$onward && $pin ne $start} { lappend ends $pin }
    }
    return $ends
}

# Ports or register outputs that a clock pin traces back to
proc clock_roots {pin} {
    global clock_memo
    if {[info exists clock_memo($pin)]} { return $clock_memo($pin) }
    if {[sta::Pin_is_top_level_port $pin]} { return [set clock_memo($pin) [list [get_full_name $pin]]] }
    if {[constant $pin]} { return [set clock_memo($pin) {}] }
    set roots {}
    set driven 0
    foreach edge [edges $pin in] {
        set role [sta::Edge_role $edge]
        if {$role in {{Reg Clk to Q} {Latch En to Q} {Latch D to Q}}} {
            lappend roots "register [get_full_name [sta::Pin_instance $pin]]"
            set driven 1
        } elseif {[passes $edge]} {
            lappend roots {*}[clock_roots [sta::Edge_from_pin $edge]]
            set driven 1
        }
    }
    if {!$driven} { lappend roots "undriven [get_full_name $pin]" }
    return [set clock_memo($pin) [lsort -unique $roots]]
}

# Name of a register without the suffix that synthesis gives it
proc register_name {inst} { regsub {\$[^/]*$} [get_full_name $inst] {} }

# Find the domain of every register from its clock pins
set kinds {flip-flop latch "clock gate" memory}
set plural [dict create flip-flop flip-flops latch latches "clock gate" "clock gates" memory memories]
foreach domain $domains {
    if {[get_ports -quiet $domain] eq ""} { fail "the macro has no clock port $domain" }
    foreach kind_name $kinds { set count($domain,$kind_name) 0 }
}
set registers {}
foreach leaf $leaves {
    set cell_name [sta::LibertyCell_name [sta::Instance_liberty_cell $leaf]]
    if {$kind($cell_name) eq "none"} continue
    set roots {}
    foreach port $data_ports($cell_name) {
        foreach clock $data_clock($cell_name/$port) {
            set clock_pin [sta::Instance_find_pin $leaf $clock]
            if {$clock_pin in {"" NULL}} continue
            lappend roots {*}[clock_roots $clock_pin]
        }
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1 || [lindex $roots 0] ni $domains} {
        fail "the clock of [get_full_name $leaf] comes from [expr {[llength $roots] ? [join $roots {, }] : {nowhere}}],\
            not from one of [join $domains {, }]"
    }
    set domain_of($leaf) [lindex $roots 0]
    incr count($domain_of($leaf),$kind($cell_name))
    lappend registers $leaf
}
foreach domain $domains {
    set counts [lmap kind_name $kinds { expr {"$count($domain,$kind_name) [dict get $plural $kind_name]"} }]
    puts "$check_name: $domain registers checked: [join $counts {, }]"
}

# Domain whose reset port alone drives an asynchronous pin, else empty
proc reset_domain {pin} {
    global domains domain_reset
    set ends [walk $pin in]
    if {[llength $ends] != 1 || ![sta::Pin_is_top_level_port [lindex $ends 0]]} { return "" }
    foreach domain $domains {
        if {[get_full_name [lindex $ends 0]] eq $domain_reset($domain)} { return $domain }
    }
    return ""
}

# Take the reset ports as sources
set sources {}
foreach domain $domains {
    set port_pin [sta::Instance_find_pin [sta::top_instance] $domain_reset($domain)]
    if {$port_pin in {"" NULL}} { fail "the macro has no reset port $domain_reset($domain)" }
    lappend sources [list [list $port_pin] $domain "port $domain_reset($domain)"]
    set cleared($domain) 0
}

# Find the reset synchronizers
# The first stage takes a constant, is cleared by a reset port and feeds the second stage alone, which is cleared by
# the same port. The second stage's output is the reset of the port's domain in functional mode.
set synchronizers 0
foreach leaf $registers {
    if {$kind([cell_of_instance $leaf]) ne "flip-flop"} continue
    set varying [lmap pin [register_pins $leaf data] { expr {[constant $pin] ? [continue] : $pin} }]
    if {[llength $varying]} continue
    set reset [lsort -unique [lmap pin [register_pins $leaf asynchronous] { reset_domain $pin }]]
    if {$reset ni $domains} continue
    set ends {}
    foreach pin [register_pins $leaf output] { lappend ends {*}[walk $pin out 1] }
    if {[llength $ends] != 1} continue
    set second [sta::Pin_instance [lindex $ends 0]]
    if {$kind([cell_of_instance $second]) ne "flip-flop" || [lindex $ends 0] ni [register_pins $second data]} continue
    if {$domain_of($second) ne $domain_of($leaf)} continue
    if {[lsort -unique [lmap pin [register_pins $second asynchronous] { reset_domain $pin }]] ne $reset} continue
    set name [regsub {\.[^./]*$} [register_name $second] {}]
    lappend sources [list [register_pins $second output] $reset "reset synchronizer $name"]
    puts "$check_name: reset synchronizer $name on $domain_of($leaf), cleared by $domain_reset($reset)"
    incr synchronizers
    incr cleared($reset)
}
if {$synchronizers < 4} { fail "found $synchronizers reset synchronizers, where the macro has four" }
foreach domain $domains {
    if {!$cleared($domain)} { fail "no reset synchronizer is cleared by $domain_reset($domain)" }
}

# Walk from each source to the registers whose data it reaches
set crossings {}
foreach source $sources {
    lassign $source pins reset name
    set ends {}
    foreach pin $pins { lappend ends {*}[walk $pin out] }
    set reached [dict create]
    foreach domain $domains { dict set reached $domain {} }
    foreach end [lsort -unique $ends] {
        set register [sta::Pin_instance $end]
        if {![info exists domain_of($register)] || $end ni [register_pins $register data]} continue
        dict lappend reached $domain_of($register) $register
        if {$domain_of($register) ne $reset} {
            lappend crossings [list $register [sta::Pin_port_name $end] $pins $reset $name]
        }
    }
    set counts [lmap domain $domains { expr {"[llength [lsort -unique [dict get $reached $domain]]] $domain"} }]
    puts "$check_name: $name of the $reset domain reaches the data of [join $counts { and }] registers"
}

# Exempt the one register that takes the source alone in a domain
# Its data is the source and nothing else, so the registers behind it see one value in each edge. This is the
# first stage of a synchronizer, or the register that takes a reset copy once before it fans out. Two such registers
# of one source in one domain could split, so neither is exempted then.
proc sole_sampler {register source_pins} {
    global kind
    if {$kind([cell_of_instance $register]) ne "flip-flop"} { return 0 }
    set starts {}
    foreach pin [register_pins $register data] { lappend starts {*}[walk $pin in] }
    if {![llength $starts]} { return 0 }
    foreach start $starts {
        if {$start ni $source_pins} { return 0 }
    }
    return 1
}

set flagged {}
set exempted {}
set samplers [dict create]
foreach crossing $crossings {
    lassign $crossing register port source_pins reset name
    if {[sole_sampler $register $source_pins]} {
        dict lappend samplers [list $name $domain_of($register)] [list $register $reset]
    } else {
        lappend flagged "[register_name $register] ($kind([cell_of_instance $register]) on $domain_of($register), $port)\
            reads $name of the $reset domain"
    }
}
dict for {key registers} $samplers {
    lassign $key name domain
    set registers [lsort -unique $registers]
    foreach entry $registers {
        lassign $entry register reset
        if {[llength $registers] == 1} {
            lappend exempted "[register_name $register] on $domain takes $name of the $reset domain alone"
        } else {
            lappend flagged "[register_name $register] (flip-flop on $domain) is one of [llength $registers] registers\
                that take $name of the $reset domain"
        }
    }
}

# Report
foreach line [lsort -unique $exempted] { puts "$check_name: exempted $line" }
puts "$check_name: sole registers of a source exempted: [llength [lsort -unique $exempted]]"
if {[llength $flagged]} {
    set flagged [lsort -unique $flagged]
    foreach line $flagged { puts "FAIL  $line" }
    fail "register inputs that read the other domain's reset as data: [llength $flagged]"
}
puts "$check_name: PASS, no register reads the other domain's reset as data but the one register that takes it"
