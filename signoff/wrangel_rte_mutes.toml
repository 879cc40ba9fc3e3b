# Macro power with elements muted
# The locked bench's mutes run as the workload. Run with --only power and an output folder of its own. The tiles
# count with their own run's power on the workload, which the tile's mutes run gives apart.
include = "signoff/wrangel_rte_base.toml"
name = "wrangel_rte-mutes"

[power]
workload = "test=mutes"
