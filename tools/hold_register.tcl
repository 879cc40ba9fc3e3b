# Held copy of a design for the equivalence check
# Run as: tclsh tools/hold_register.tcl DESIGN OUT [-gate_input PORT=VALUE].. [-register NAME].. [-input PORT]..
#     [-open_pin PIN]..
# DESIGN is a netlist or a reference of the RTL, and each name must be found in it.

set netlist [lindex $argv 0]
set out [lindex $argv 1]
set handle [open $netlist]
set text [read $handle]
close $handle

# Give the first and last index of each module's text, by name
proc module_ranges {text} {
    set ranges {}
    foreach start [regexp -all -indices -inline {\nmodule\s+[^\s(]+} $text] {
        set first [lindex $start 0]
        regexp -start $first {\nmodule\s+([^\s(]+)} $text -> name
        set last [string first "\nendmodule" $text $first]
        dict set ranges $name [list $first [expr {$last + 9}]]
    }
    return $ranges
}

# Find the tie cells' nets
set tied {}
foreach {whole net} [regexp -all -inline {sg13g2_tie(?:hi|lo)\s+\S+\s*\(\s*\.L_(?:HI|LO)\(([^)]+)\)} $text] {
    lappend tied [string trim $net]
}

foreach {option name} [lrange $argv 2 end] {
    set escaped [string map {. \\. $ \\$ \[ \\\[ \] \\\]} $name]
    switch -- $option {
        -gate_input {
            # Each clock gate is a module of its own, and the port is replaced inside it alone, so that the gate sees
            # it as it stands out of reset while every other reader outside the gate keeps it.
            if {![regexp {^(\w+)=([01])$} $name -> port value]} {
                puts stderr "hold_register: give a gate input as PORT=0 or PORT=1, not $name"
                exit 1
            }

            # Find the modules that hold a clock gate cell
            set gates {}
            dict for {module range} [module_ranges $text] {
                if {[regexp {\n\s*sg13g2_\w*lgcp\w*\s} [string range $text {*}$range]]} {
                    lappend gates $module
                }
            }
            if {![llength $gates]} {
                puts stderr "hold_register: no module of [file tail $netlist] holds a clock gate of its own"
                exit 1
            }
            if {[regexp {\n\s*sg13g2_\w*lgcp\w*\s+\\?(\S+\.\S+)\s*\(} $text -> flat]} {
                puts stderr "hold_register: clock gate $flat lies outside a module of its own"
                exit 1
            }

            # Replace the port's readers inside each gate module that has it by the constant
            set held {}
            set others {}
            foreach module $gates {
                set range [dict get [module_ranges $text] $module]
                set body [string range $text {*}$range]
                if {[regexp {\n\s*sg13g2_s?df\w*\s} $body]} {
                    puts stderr "hold_register: clock gate module $module holds a flip-flop"
                    exit 1
                }
                if {![regexp -line "^\\s*input\\s+${port}\\s*;" $body]} {
                    lappend others $module
                    continue
                }
                set count [regsub -all "\\.(\\w+)\\(\\s*${port}\\s*\\)" $body ".\\1(1'b${value})" body]
                incr count [regsub -all -line "^(\\s*assign\\s+\\S+\\s*=\\s*)${port}\\s*;" $body "\\1 1'b${value};" body]
                if {!$count} {
                    puts stderr "hold_register: nothing in clock gate module $module reads $port"
                    exit 1
                }
                set text [string replace $text {*}$range $body]
                lappend held $module
            }
            if {![llength $held]} {
                puts stderr "hold_register: no clock gate module of [file tail $netlist] has an input $port"
                exit 1
            }
            puts "hold_register: $port held at $value inside the clock gate modules [join $held {, }]"
            if {[llength $others]} {
                puts "hold_register: clock gate modules without $port: [join $others {, }]"
            }
        }
        -register {
            # Replace each register of the name by an assign of its data input, which is its value after the first
            # clock. The data input must be a constant or come from a tie cell.
            set count 0
            set cells [regexp -all -indices -inline {\n\s*(?:\\\$\w*dff\w*\s+#\(|sg13g2_\w*df\w*\s)[^;]*;} $text]
            foreach range [lreverse $cells] {
                set cell [string range $text {*}$range]
                set reference [regexp {^\s*\\\$} $cell]
                if {$reference} {
                    if {![regexp "\\.Q\\((\\\\\\S+\\.${escaped} |${escaped})\\)" $cell -> q]} {
                        continue
                    }
                } else {
                    if {![regexp "^\\s*\\S+\\s+\\\\?(\\S+\\.)?${escaped}\\\$\\S*\\s*\\(" $cell]} {
                        continue
                    }
                    if {![regexp {\.Q\(([^)]+)\)} $cell -> q]} {
                        puts stderr "hold_register: register $name has no Q pin"
                        exit 1
                    }
                }
                if {![regexp {\.D\(([^)]+)\)} $cell -> d]} {
                    puts stderr "hold_register: register $q has no data input"
                    exit 1
                }
                set d [string trim $d]
                if {![regexp {^\d+'[hbd][0-9a-fA-F]+$} $d] && $d ni $tied} {
                    puts stderr "hold_register: the data input of register $q is $d, which is no constant"
                    exit 1
                }
                set text [string replace $text {*}$range "\n  assign [string trim $q] = $d;"]
                incr count
            }
            if {!$count} {
                puts stderr "hold_register: no register $name in [file tail $netlist]"
                exit 1
            }
            puts "hold_register: $count registers $name held at their data input"
        }
        -input {
            # Find the one module with the input
            set owners {}
            dict for {module range} [module_ranges $text] {
                if {[regexp -line "^\\s*input\\s+(\\\[\\d+:0\\\]\\s*)?${escaped}\\s*;" [string range $text {*}$range]]} {
                    lappend owners $module
                }
            }
            if {[llength $owners] != 1} {
                puts stderr "hold_register: [llength $owners] modules of [file tail $netlist] have an input $name"
                exit 1
            }
            set range [dict get [module_ranges $text] [lindex $owners 0]]
            set body [string range $text {*}$range]

            # Take the port out of the module's port list and drive its net with 0
            set width 1
            if {[regexp -line "^\\s*input\\s+\\\[(\\d+):0\\\]\\s*${escaped}\\s*;" $body -> msb]} {
                set width [expr {$msb + 1}]
            }
            regsub -line "^(\\s*)input\\s+(\\\[\\d+:0\\\]\\s*)?${escaped}\\s*;" $body \
                "\\1wire \\2${name};\n\\1assign ${name} = ${width}'b0;" body
            regsub "(\\(|,)\\s*${escaped}\\s*(,|\\))" $body {\1\2} body
            regsub {\(\s*,} $body "(" body
            regsub {,\s*\)} $body ")" body
            regsub {,\s*,} $body "," body
            set text [string replace $text {*}$range $body]
            puts "hold_register: input $name of [lindex $owners 0] held at 0"
        }
        -open_pin {
            # Leave every connection to the pin open
            set count [regsub -all "\\.${escaped}\\((\[^()\]|\\(\[^()\]*\\))*\\)" $text ".${name}()" text]
            if {!$count} {
                puts stderr "hold_register: no instance of [file tail $netlist] has a pin $name"
                exit 1
            }
            puts "hold_register: $count connections to $name left open"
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
