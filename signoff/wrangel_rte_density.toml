# Macro density run
# The kit's density rules on the filled macro. Run with --only drc and an output folder of its own: it takes hours on
# the macro's 6 mm2.
include = "signoff/wrangel_rte_base.toml"
name = "wrangel_rte-density"

[decks]
extra_rules = false
density = true
