# ============================================================================
# decks_extra.toml  -  deck settings of corr_top, extra rules and density
# ============================================================================

# Run with --only drc. The extra rules and density each take over an hour
# on one core at this size, so the time-outs are tripled.
patience = 3

[decks]
extra_rules = true
density     = true
