# Macro power grid

source flow/common.tcl
open_stage

# Connect the supply pins of cells, memories and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cut the rows under the tiles and memories
# Their Metal1 rails would otherwise run through the blocks' own Metal1.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# Build the core grid
# Metal1 rails join upright TopMetal1 straps through via stacks. The TopMetal1 straps are the macro's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Strap the memories
# Their supply pins run upright on Metal4 along the pin edge, so Metal5 straps cross them and join the
# TopMetal1 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch \
    -offset [expr {$memory_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# Join the tiles' Metal5 straps from the TopMetal1 straps over them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rte_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

pdngen
save_stage
