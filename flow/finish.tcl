# Fill, final database, parasitics and timing

source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_stage "" $repair_corners

# Fill, check, save and extract
finish_layout
