# Tile with a signal wire on Metal5
# Writes a copy of the tile's last stage with one extra net routed on Metal5, the tile's grid layer, as TARGET.

set check_name metal5_wire
source scripts/check_common.tcl
set source [last_database rte_tile]
read_db $source
set block [ord::get_db_block]

# Route a new net 20 um along Metal5 in the middle of the core
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set net [odb::dbNet_create $block layer_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 20.0]}] $y
$encoder end
puts "metal5_wire: net layer_probe routed on Metal5 in a copy of $source"
write_db $::env(TARGET)
