# Fill derate read back

set check_name check_fill_derate
source scripts/check_common.tcl
set ::env(LEVEL) wrangel_rte
source flow/common.tcl
set ::clock_tree_built 1
set script [input FILL_DERATE_SCRIPT flow/fill_derate.tcl]
need_file $build_dir/13_finish.odb
set spef [need_file $build_dir/13_finish.spef]
if {![info exists eco_fill_derate]} { fail "the settings of $level give no fill derate" }
puts "check_fill_derate: $level at 13_finish with $script, fill share $eco_fill_derate"

# Open the routed layout on its parasitics, as the ECO does
open_stage 13_finish $repair_corners
read_corner_spefs $spef $repair_corners
if {![info exists late_derate]} { fail "the constraints give no late derate in late_derate" }

# Derate as the ECO does and read it back
source $script
set reference [fill_derate_reference slow]
set derate [apply_fill_derate $eco_fill_derate]
if {[catch {check_fill_derate slow $eco_fill_derate $derate $reference} message]} { fail $message }
puts "check_fill_derate: PASS"
