# Broken hand-off constraints
# Copies a hand-off constraint file with one port name misspelled (port NAME) or one clock's period 0.1 ns longer
# (period CLOCK).

lassign $argv source kind name target
set input [open $source]
set text [read $input]
close $input

switch -- $kind {
    port {
        # Swap the last two letters of the port's first use
        set misspelled [string range $name 0 end-2][string index $name end][string index $name end-1]
        set pattern {(\[get_ports \{?|\[get_ports \{[^\}]*\s)}
        append pattern [regsub -all {\W} $name {\\\0}] {(?=[\s\}\]])}
        if {![regsub $pattern $text "\\1$misspelled" text]} { error "break_sdc: no port $name in $source" }
        puts "break_sdc: port $name spelled $misspelled in $target"
    }
    period {
        # Lengthen the clock's period
        set pattern "(create_clock -name [regsub -all {\W} $name {\\\0}] -period )(\[0-9.\]+)"
        if {![regexp $pattern $text -> head period]} { error "break_sdc: no clock $name in $source" }
        set longer [format %.3f [expr {$period + 0.1}]]
        regsub $pattern $text "\\1$longer" text
        puts "break_sdc: period of $name $period ns made $longer ns in $target"
    }
    default {
        error "break_sdc: no kind $kind, use port or period"
    }
}

set output [open $target w]
puts -nonewline $output $text
close $output
