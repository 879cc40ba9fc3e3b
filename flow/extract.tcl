# Parasitics of a finished level for its views

# Read the finished layout from its DEF, with the technology LEF's via resistance
source flow/read_layout.tcl

# Extract with the kit's rules at nominal RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/${level}_extracted.spef

# Blank the date in the header, so that the same layout gives the same file
set spef_file build/$level/${level}_extracted.spef
set channel [open $spef_file r]
set spef [read $channel]
close $channel
if {![regsub {\*DATE "[^"]*"} $spef {*DATE ""} spef]} {
    error "extract: no date line in $spef_file"
}
set channel [open $spef_file w]
puts -nonewline $channel $spef
close $channel
