# Parasitics of a finished level for its views

# Read the finished layout from its DEF, with the technology LEF's via resistance
source flow/read_layout.tcl

# Extract with the kit's rules at nominal RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/${level}_extracted.spef
