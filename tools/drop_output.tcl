# Drop an output port from a netlist for the equivalence check
# Run as: tclsh tools/drop_output.tcl NETLIST PORT OUT
# The port's net stays as a wire, so the cells that drove it are still there, and its assigns go.

lassign $argv netlist port out
set handle [open $netlist]
set text [read $handle]
close $handle

# Take the port out of the module's port list
regsub "(\\(|,)\\s*${port}\\s*(,|\\))" $text {\1\2} text
regsub {\(\s*,} $text "(" text
regsub {,\s*\)} $text ")" text
regsub {,\s*,} $text "," text

# Keep its net as a wire and drop the assigns that drove the port
regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+${port}\\s*;" $text "\\1wire\\2 ${port};" text
regsub -all -line "^\\s*assign\\s+${port}(\\\[\\d+\\\])?\\s*=.*;\\s*$" $text "" text

set handle [open $out w]
puts -nonewline $handle $text
close $handle
puts "drop_output: $port removed from [file tail $netlist]"
