# Hold at the memories' BIST inputs

# Mend hold at the memories' BIST inputs with a delay cell beside each pin that needs one
# The memory test's registers take their clock through a strip's gate and a stage's gate, and at the fast corner it
# comes earlier than the memory's leaf. The word that a stage drives onto BIST_DIN is the one that it compares, and
# hold repair would delay it where all of a memory's bits share it, so every compare would carry the delay as well.
# A cell at the pin delays the pin's path alone. Each pin short of the margin gets the first delay cell, and those
# still short take the next one, up to the last. The wires are estimated again before and after, for the repairs
# around it.
proc hold_at_memory_pins {margin {estimate -placement}} {
    global sram_masters memory_hold_cells
    set block [ord::get_db_block]
    estimate_parasitics $estimate
    set short {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![string match *_BIST_* $name] ||
                [string match *_BIST_CLK $name] || [string match *_BIST_EN $name]} continue
            set slack [get_property [get_pins [$inst getName]/$name] slack_min]
            if {$slack ne "INF" && $slack < $margin} { lappend short $iterm }
        }
    }
    set cells {}
    foreach iterm $short {
        set inst [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        lassign [$iterm getAvgXY] found x y
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set cell [insert_buffer -buffer_cell [lindex $memory_hold_cells 0] -load_pins [get_pins [$inst getName]/$name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        $inst setDoNotTouch $kept
        lappend cells [list [$block findInst [get_full_name $cell]] [$inst getName]/$name]
    }
    detailed_placement
    foreach next [lrange $memory_hold_cells 1 end] {
        estimate_parasitics $estimate
        set longer 0
        foreach entry $cells {
            lassign $entry cell pin
            if {[get_property [get_pins $pin] slack_min] >= $margin} continue
            $cell swapMaster [[ord::get_db] findMaster $next]
            incr longer
        }
        if {!$longer} break
        detailed_placement
    }
    estimate_parasitics $estimate
    puts "hold_at_memory_pins: [llength $cells] memory pins short of $margin ns of hold got a delay cell"
}
