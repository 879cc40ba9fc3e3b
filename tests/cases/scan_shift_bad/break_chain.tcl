# Broken scan chain
# Copies a netlist with the scan input of its middle scan flop tied low, which cuts one chain there.

lassign $argv source target
set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# Find the middle scan flop
set starts [lsearch -all -regexp $lines {^\s*sg13g2_sdf\w+\s}]
if {![llength $starts]} { error "break_chain: no scan flop in $source" }
set start [lindex $starts [expr {[llength $starts] / 2}]]
regexp {^\s*\S+\s+(\S+)} [lindex $lines $start] -> name

# Tie its scan input low
for {set i $start} {$i < [llength $lines] && ![regexp {\.SCD\(} [lindex $lines $i]]} {incr i} {}
if {$i == [llength $lines]} { error "break_chain: $name has no scan input" }
lset lines $i [regsub {\.SCD\([^)]*\)} [lindex $lines $i] {.SCD(1'b0)}]
set handle [open $target w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "break_chain: scan input of $name tied low in $target"
