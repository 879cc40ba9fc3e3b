# Synthesis of the macro and its tile
# Run as: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS

lassign $argv top file_list sdc_file out_dir threads
source flow/settings/common.tcl
file mkdir $out_dir

# Read the slow corner, macros last
read_liberty [cell_lib slow]
read_liberty {*}[sram_libs slow]
read_lef $tech_lef $cell_lef {*}[sram_lefs]

# Keep scan flops out until the layout swaps them in
set_dont_use [concat $dont_use_cells sg13g2_sdf*]

# Read the design
set handle [open $file_list]
set sources [split [string trim [read $handle]] "\n"]
close $handle
read_rtl -top $top {*}$sources

# Keep the tile as its own level
# Its ports stay as written, so that one netlist serves all four places and its own layout.
set_keep_hierarchy -ports rte_tile

# Keep every register under its own name and polarity
source tools/register_policy.tcl
keep_registers

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file
set_thread_count $threads

synthesize -stages $out_dir/stages
report_results > $out_dir/synth.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.txt
