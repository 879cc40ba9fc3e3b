# Leave out of a list of complaints the timer's messages that tools/accepted_sdc_messages.txt accepts, each with its
# reason there, and print each one left out
proc drop_accepted {complaints tag} {
    set handle [open tools/accepted_sdc_messages.txt]
    set accepted [lmap line [split [read $handle] \n] { expr {$line eq "" || [string match "#*" $line] ? [continue] : $line} }]
    close $handle
    return [lmap complaint $complaints {
        set match 0
        foreach pattern $accepted { if {[regexp -- $pattern $complaint]} { set match 1 } }
        if {$match} { puts "$tag: accepted message, see tools/accepted_sdc_messages.txt: $complaint" }
        expr {$match ? [continue] : $complaint}
    }]
}
