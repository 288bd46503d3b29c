# ============================================================================
# decks_extra.toml  -  deck settings of corr_top, extra rules
# ============================================================================

# Run with --only drc. The extra rules take over an hour on one core at this
# size, so the time-outs are tripled. Density is on in every run, by the
# specification's limits.
patience = 3

[decks]
extra_rules = true
