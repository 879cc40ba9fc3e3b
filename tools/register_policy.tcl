# Register policy of synthesis
# Run as: source tools/register_policy.tcl, then keep_registers [FILE]

# Keep every register under its own name and polarity
# FILE lists further registers to keep, which nothing reads.
proc keep_registers {{also ""}} {
    set_register_policy {*}[expr {$also eq "" ? {} : [list -also $also]}] keep
    set_keep_registers
    set_design_rules -same_polarity
}
