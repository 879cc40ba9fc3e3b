# Macro function with the kit's memory models
# The memories name no model, so the command takes the kit's Verilog models in place of the bench's. The memory test
# runs read counts that only the bench's models keep, so the design file is design.json without them, written by
# make bench-kit-models. Run with --only design,bench and an output folder of its own.
include = "signoff/wrangel_rte.limits.toml"
design = "build/kit_models/design.json"
name = "wrangel_rte-kit_models"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rte_tile"
lef = "build/rte_tile/rte_tile.lef"
gds = "build/rte_tile/final.gds"
lib = { slow = "build/rte_tile/rte_tile_slow.lib", typical = "build/rte_tile/rte_tile_typ.lib", fast = "build/rte_tile/rte_tile_fast.lib" }
