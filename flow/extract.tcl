# Parasitics of a finished level for its views

source flow/settings/common.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)

# Read the finished layout from its DEF, with the technology LEF's via resistance
read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] { read_lef $lef }
if {$level eq "wrangel_rte"} { read_lef build/rte_tile/rte_tile.lef }
read_def build/$level/$stage.def

# Extract with the kit's rules at nominal RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/${level}_extracted.spef
