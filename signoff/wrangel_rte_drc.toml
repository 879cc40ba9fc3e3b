# Macro DRC with the kit's extra rules
# Run with --only drc and an output folder of its own: it takes over an hour on the macro's 6 mm2.
include = "signoff/wrangel_rte_base.toml"
name = "wrangel_rte"

[decks]
extra_rules = true
