# Macro sign-off configuration
include = "signoff/wrangel_rte_base.toml"
name = "wrangel_rte"

# The macro has over 10,000 cells, so the kit's extra rules are left out as at a release
# signoff/wrangel_rte_drc.toml runs them on their own.
[decks]
extra_rules = false

# Workload power of release 1.4, at most 1% over release 1.3's 146.72 mW, rounded up to a tenth
[[goal]]
figure = "power_mw"
max = 148.2
