# Tile sign-off configuration
include = "signoff/rte_tile.limits.toml"
design = "designs/rte_tile.json"

[files]
synth = "build/rte_tile/1_synth.v"
def = "build/rte_tile/14_eco.def"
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

# Memories of the macro, which the bench builds around the tile, with the bench's models
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/tb_sram_2p_256x32.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/tb_sram_1p_256x64.sv"

# Inputs that the tile reads only in part
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["scn_data[26]", "scn_data[27]", "scn_data[28]", "scn_data[29]", "scn_data[30]", "scn_data[31]"]
reason = "positions are 26-bit two's complement sent sign-extended in a 32-bit word, and the gain uses bits 15:0"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no reset synchronizer or clock mux to bypass; the port keeps the tile's scan ports the same as the macro's"

# Workload power of release 1.4, at most 1% over release 1.3's 26.28 mW, rounded up to a tenth
[[goal]]
figure = "power_mw"
max = 26.6
