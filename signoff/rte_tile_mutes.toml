# Tile power with elements muted
# The locked bench's mutes run as the workload. Run with --only power and an output folder of its own.
include = "signoff/rte_tile.toml"
name = "rte_tile-mutes"

[power]
workload = "test=mutes"
