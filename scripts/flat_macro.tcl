# Flat macro with its tiles' netlists

# Take the netlists and parasitics that the sign-off runs wrote
set spef_name $corner_suffix($corner).spef
set top_netlist [input TOP_NETLIST build/signoff/wrangel_rte/layout/final.v]
set tile_netlist [input TILE_NETLIST build/signoff/rte_tile/layout/final.v]
set top_spef [input TOP_SPEF build/signoff/wrangel_rte/parasitics/$spef_name]
set tile_spef [input TILE_SPEF build/signoff/rte_tile/parasitics/$spef_name]
puts "$check_name: netlists $top_netlist and $tile_netlist"
puts "$check_name: parasitics $top_spef and $tile_spef"

# Link the macro with the tile's netlist in place of its timing views
read_liberty [need_file [cell_lib $corner]]
foreach lib [sram_libs $corner] { read_liberty [need_file $lib] }
read_verilog $tile_netlist
read_verilog $top_netlist
link_design wrangel_rte

# Refuse cells that no Liberty file describes, since the linker keeps them as empty boxes
set empty {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
        lappend empty [get_full_name $cell]
    }
}
if {[llength $empty]} { fail "[llength $empty] cells have no timing view, among them [lrange $empty 0 4]" }

# Find the tiles
set tiles [lmap cell [get_cells -filter "ref_name == rte_tile" *] { get_full_name $cell }]
if {![llength $tiles]} { fail "$top_netlist has no instance of rte_tile" }
foreach tile $tiles {
    if {![get_property [get_cells $tile] is_hierarchical]} { fail "$tile is not linked to the netlist of rte_tile" }
}
puts "$check_name: [llength [get_cells -hierarchical *]] instances, tiles [join $tiles {, }]"

# Read the macro's parasitics, then the tile's into each tile
read_spef $top_spef
foreach tile $tiles { read_spef -path $tile $tile_spef }

set ::clock_tree_built 1
read_sdc $sdc
