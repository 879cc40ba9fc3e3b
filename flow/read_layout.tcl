# Finished layout in OpenROAD

# Read the kit's and the blocks' abstracts and the DEF of the stage that STAGE names
source flow/settings/common.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] { read_lef $lef }
if {$level eq "wrangel_rte"} { read_lef build/rte_tile/rte_tile.lef }
read_def build/$level/$stage.def
