# Hold inputs of a netlist at constants for the equivalence check
# Run as: tclsh tools/hold_register.tcl NETLIST OUT [-gate_input PORT=VALUE].. [-input PORT]..
# The netlist keeps each clock gate as a module of its own. A gate input is an input PORT of every module that
# holds a library clock gate cell. Inside each such module the port is replaced by VALUE, so that the gate sees the
# port as it stands out of reset, while the port and every other reader of its net outside the gate keep it. A held
# input leaves the top's port list and reads 0. Each gate module must have the port, and each name must be found.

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

foreach {option name} [lrange $argv 2 end] {
    switch -- $option {
        -gate_input {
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

            # Replace the port's readers inside each gate module by the constant
            foreach module $gates {
                set range [dict get [module_ranges $text] $module]
                set body [string range $text {*}$range]
                if {[regexp {\n\s*sg13g2_s?df\w*\s} $body]} {
                    puts stderr "hold_register: clock gate module $module holds a flip-flop"
                    exit 1
                }
                if {![regexp -line "^\\s*input\\s+${port}\\s*;" $body]} {
                    puts stderr "hold_register: clock gate module $module has no one-bit input $port"
                    exit 1
                }
                set count [regsub -all "\\.(\\w+)\\(\\s*${port}\\s*\\)" $body ".\\1(1'b${value})" body]
                incr count [regsub -all -line "^(\\s*assign\\s+\\S+\\s*=\\s*)${port}\\s*;" $body "\\1 1'b${value};" body]
                if {!$count} {
                    puts stderr "hold_register: nothing in clock gate module $module reads $port"
                    exit 1
                }
                set text [string replace $text {*}$range $body]
            }
            puts "hold_register: $port held at $value inside [llength $gates] clock gate modules ([join $gates {, }])"
        }
        -input {
            # Find the one module with the input
            set escaped [string map {. \\. $ \\$ \[ \\\[ \] \\\]} $name]
            set owners {}
            dict for {module range} [module_ranges $text] {
                if {[regexp -line "^\\s*input\\s+${escaped}\\s*;" [string range $text {*}$range]]} {
                    lappend owners $module
                }
            }
            if {[llength $owners] != 1} {
                puts stderr "hold_register: [llength $owners] modules of [file tail $netlist] have a one-bit input $name"
                exit 1
            }
            set range [dict get [module_ranges $text] [lindex $owners 0]]
            set body [string range $text {*}$range]

            # Take the port out of the module's port list and drive its net with 0
            regsub -line "^(\\s*)input\\s+${escaped}\\s*;" $body "\\1wire ${name};\n\\1assign ${name} = 1'b0;" body
            regsub "(\\(|,)\\s*${escaped}\\s*(,|\\))" $body {\1\2} body
            regsub {\(\s*,} $body "(" body
            regsub {,\s*\)} $body ")" body
            regsub {,\s*,} $body "," body
            set text [string replace $text {*}$range $body]
            puts "hold_register: input $name of [lindex $owners 0] held at 0"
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
