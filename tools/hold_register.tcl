# Hold registers and inputs of a netlist at constants for the equivalence check
# Run as: tclsh tools/hold_register.tcl NETLIST OUT [-gate_register NAME].. [-input PORT]..
# A gate register is the flip-flop NAME of a clock gate's own instance: for every library clock gate PATH.CELL, the
# flip-flop PATH.NAME. It is replaced by an assign of its data net to its output net, which is its value after the
# first clock, so the check sees it as it stands out of reset. Its data net must come from a tie cell. A held input
# leaves the port list and reads 0. Each gate must have the register, and each name must be found.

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
        -gate_register {
            # Find the instance of each clock gate cell
            set owners {}
            foreach {whole cell_name} [regexp -all -inline {\n\s*sg13g2_\w*lgcp\w*\s+\\?(\S+)\s*\(} $text] {
                set dot [string last . $cell_name]
                if {$dot < 0} {
                    puts stderr "hold_register: clock gate $cell_name lies in no instance of its own"
                    exit 1
                }
                lappend owners [string range $cell_name 0 [expr {$dot - 1}]]
            }
            if {![llength $owners]} {
                puts stderr "hold_register: no clock gate in [file tail $netlist]"
                exit 1
            }

            # Replace each gate's flip-flop of the name by an assign from its tie cell
            foreach owner $owners {
                set flop [string map {. \\. $ \\$ \[ \\\[ \] \\\]} $owner.$name]
                set pattern "\\n\\s*sg13g2_df\\w+\\s+\\\\?${flop}\\\$\\S*\\s*\\((\[^;\]*)\\);"
                if {![regexp -indices $pattern $text range pins]} {
                    puts stderr "hold_register: clock gate $owner has no flip-flop $name"
                    exit 1
                }
                set body [string range $text {*}$pins]
                if {![regexp {\.Q\(([^)]+)\)} $body -> q] || ![regexp {\.D\(([^)]+)\)} $body -> d]} {
                    puts stderr "hold_register: flip-flop $owner.$name has no Q or D pin"
                    exit 1
                }
                set d [string trim $d]
                if {$d ni $tied} {
                    puts stderr "hold_register: the data pin of $owner.$name is $d, which no tie cell drives"
                    exit 1
                }
                set text [string replace $text {*}$range "\n  assign [string trim $q] = $d;"]
            }
            puts "hold_register: $name of [llength $owners] clock gates held at their tie cells"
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
