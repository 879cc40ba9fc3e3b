# Macro power and static drop during the memory test
# The bench's memory test run as the workload. Run with --only power,ir and an output folder of its own. The tiles
# count with their own run's power on the workload, although every lane stops during the test, so the macro's figure
# is an upper bound.
include = "signoff/wrangel_rte_base.toml"
name = "wrangel_rte-mbist"

[power]
workload = "+test=mbist_power"
