# Hold registers and inputs of a netlist at constants for the equivalence check
# Run as: tclsh tools/hold_register.tcl NETLIST OUT [-register NAME].. [-input PORT]..
# A held register is every flip-flop whose instance name ends in .NAME$ or starts with NAME$. It is replaced by an
# assign of its data net to its output net, which is its value after the first clock, so the check sees it as it
# stands out of reset. Its data net must come from a tie cell. A held input leaves the port list and reads 0. Each
# name must be found.

set netlist [lindex $argv 0]
set out [lindex $argv 1]
set handle [open $netlist]
set text [read $handle]
close $handle

# Find the tie cells' nets
set tied {}
foreach {whole net} [regexp -all -inline {sg13g2_tie(?:hi|lo)\s+\S+\s*\(\s*\.L_(?:HI|LO)\(([^)]+)\)} $text] {
    lappend tied [string trim $net]
}

foreach {option name} [lrange $argv 2 end] {
    set escaped [string map {. \\. $ \\$ \[ \\\[ \] \\\]} $name]
    switch -- $option {
        -register {
            # Replace each flip-flop of the name by an assign from its tie cell
            set pattern "\\n\\s*sg13g2_df\\w+\\s+\\\\?(?:\\S*\\.)?${escaped}\\\$\\S*\\s*\\((\[^;\]*)\\);"
            set count 0
            while {[regexp -indices $pattern $text range pins]} {
                set body [string range $text {*}$pins]
                if {![regexp {\.Q\(([^)]+)\)} $body -> q] || ![regexp {\.D\(([^)]+)\)} $body -> d]} {
                    puts stderr "hold_register: a flip-flop $name has no Q or D pin"
                    exit 1
                }
                set d [string trim $d]
                if {$d ni $tied} {
                    puts stderr "hold_register: the data pin of a flip-flop $name is $d, which no tie cell drives"
                    exit 1
                }
                set text [string replace $text {*}$range "\n  assign [string trim $q] = $d;"]
                incr count
            }
            if {$count == 0} {
                puts stderr "hold_register: no flip-flop $name in [file tail $netlist]"
                exit 1
            }
            puts "hold_register: $count flip-flops $name held at their tie cells"
        }
        -input {
            # Take the port out of the module's port list and drive its net with 0
            if {![regsub -line "^(\\s*)input\\s+${escaped}\\s*;" $text "\\1wire ${name};\n\\1assign ${name} = 1'b0;" text]} {
                puts stderr "hold_register: no one-bit input $name in [file tail $netlist]"
                exit 1
            }
            regsub "(\\(|,)\\s*${escaped}\\s*(,|\\))" $text {\1\2} text
            regsub {\(\s*,} $text "(" text
            regsub {,\s*\)} $text ")" text
            regsub {,\s*,} $text "," text
            puts "hold_register: input $name held at 0"
        }
        default {
            puts stderr "hold_register: unknown option $option"
            exit 1
        }
    }
}

set handle [open $out w]
puts -nonewline $handle $text
close $handle
puts "hold_register: [file tail $out] written"
