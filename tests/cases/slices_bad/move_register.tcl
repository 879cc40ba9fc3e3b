# Tile with one scripted register moved
# Writes a copy of the tile's last stage with the first register of the bit-slice record moved 10 um east, as TARGET.

set check_name move_register
source scripts/check_common.tcl
set source [last_database rte_tile]
read_db $source
set block [ord::get_db_block]

# Take the first recorded register
set handle [open build/rte_tile/bit_slices.txt]
set name [lindex [split [lindex [split [read $handle] \n] 1] \t] 0]
close $handle
set inst [$block findInst $name]
if {$inst eq "NULL"} { fail "$name is not in $source" }

# Move it
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 10.0]}] $y
$inst setPlacementStatus FIRM
puts "move_register: $name moved 10 um east in a copy of $source"
write_db $::env(TARGET)
