# Shared steps of the checks

# Stop the check with a reason
proc fail {message} {
    global check_name
    puts "$check_name: FAIL, $message"
    exit 1
}

# Name a readable file or fail
proc need_file {path} {
    if {$path eq "" || ![file readable $path] || [file size $path] == 0} { fail "cannot read '$path'" }
    return $path
}

# Name a file that a variable of the environment gives, else the default
proc input {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { return [need_file $::env($variable)] }
    return [need_file $default]
}

# Database that DATABASE names, else the last stage of a level: final, then the highest stage number
proc last_database {level} {
    if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} { return [need_file $::env(DATABASE)] }
    set best ""
    set best_number -1
    foreach path [glob -nocomplain build/$level/*.odb] {
        set name [file rootname [file tail $path]]
        if {$name eq "final"} {
            set number 1000
        } elseif {[regexp {^(\d+)_} $name -> digits]} {
            set number [scan $digits %d]
        } else {
            continue
        }
        if {$number > $best_number} {
            set best $path
            set best_number $number
        }
    }
    return [need_file $best]
}
