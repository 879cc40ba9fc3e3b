# Tile sign-off configuration
include = "signoff/rte_tile.limits.toml"
design = "designs/rte_tile.json"

[files]
synth = "build/rte_tile/1_synth.v"
def = "build/rte_tile/final.def"
gds = "build/rte_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rte_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rte_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rte_tile_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

# Boundary budgets, derived from the macro's floorplan in the tile constraints
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# Memories of the macro, which the bench builds around the tile
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
