# Tile in functional mode with a clock-path slew limit below what the tree gives

source constraints/rte_tile_func.sdc
set_max_transition -clock_path 0.100 [get_clocks clk]
