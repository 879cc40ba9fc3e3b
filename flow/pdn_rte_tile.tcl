# Tile power grid

source flow/common.tcl
open_stage

# Connect the cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, joints and straps
# Metal1 rails and Metal5 straps run east to west, so upright Metal4 joints tie them together. The Metal5 straps
# are the tile's supply pins, which the macro reaches from TopMetal1.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $joint_width -pitch $joint_pitch -offset [expr {$joint_pitch / 2}]
add_pdn_stripe -grid tile -layer $supply_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers [list Metal4 $supply_layer]
pdngen

save_stage
