# Shifted arc in a timing view
# Copies a view with the late clock-to-output table of one pin (cell_rise) moved by a number of ns.

lassign $argv source pin delta target
set handle [open $source]
set text [read $handle]
close $handle

# Find the pin's late rising_edge group
# The view keeps its early times in the groups with an sdf_cond, so the late group is the one without.
set start [string first "pin(\"$pin\")" $text]
if {$start < 0} { error "$source has no pin $pin" }
set next_pin [string first "pin(" $text [expr {$start + 1}]]
set group -1
set at $start
while {[set at [string first "timing() \{" $text $at]] >= 0 && ($next_pin < 0 || $at < $next_pin)} {
    set end [string first "\n      \}\n" $text $at]
    set body [string range $text $at $end]
    if {[string match "*timing_type : rising_edge;*" $body] && ![string match "*sdf_cond*" $body]} {
        set group $at
        break
    }
    set at $end
}
if {$group < 0} { error "$pin has no late rising_edge group in $source" }

# Move every value of its cell_rise table
set first [string first "values(" $text [string first "cell_rise(" $text $group]]
set last [string first ");" $text $first]
set values [string range $text $first $last]
set shifted [subst -nobackslashes -novariables [regsub -all -- {-?\d+\.\d+} $values "\[format %.5f \[expr {\\0 + $delta}\]\]"]]
set handle [open $target w]
puts -nonewline $handle [string range $text 0 $first-1]$shifted[string range $text $last+1 end]
close $handle
puts "shift_arc: late rise of $pin moved by $delta ns in $target"
