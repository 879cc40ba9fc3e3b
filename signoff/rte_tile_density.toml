# Tile density run
# The kit's density rules on the filled tile. Run with --only drc and an output folder of its own.
include = "signoff/rte_tile.toml"
name = "rte_tile-density"

[decks]
density = true
