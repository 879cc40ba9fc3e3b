# Heavy net in a SPEF file
# Copies a SPEF file with every capacitance of one net multiplied by a factor.

lassign $argv source name factor target
set input [open $source]
set output [open $target w]

set index ""
set found 0
set in_net 0
set section ""
while {[gets $input line] >= 0} {
    # Find the net's index in the name map
    if {$index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> key value] && $value eq $name} { set index $key }

    # Scale the net's total and its capacitors, ground and coupling alike
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> key total]} {
        set in_net [expr {$key eq $index || $key eq $name}]
        if {$in_net} {
            set line "*D_NET $key [expr {$total * $factor}]"
            set found 1
        }
    } elseif {$in_net && [regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
        if {$section eq "END"} { set in_net 0 }
    } elseif {$in_net && $section eq "CAP"} {
        set fields [regexp -all -inline {\S+} $line]
        lset fields end [expr {[lindex $fields end] * $factor}]
        set line [join $fields]
    }
    puts $output $line
}
close $input
close $output
if {!$found} { error "heavy_net: no net $name in $source" }
puts "heavy_net: capacitance of $name times $factor in $target"
