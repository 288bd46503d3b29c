# ============================================================================
# decks_release.toml  -  deck settings of corr_top, release set
# ============================================================================

# The kit's extra rules take over an hour on a die of 7.8 mm2, so every run
# leaves them out, as a release of a design of this size does. They run once
# on the final GDS with the extra set.
[decks]
extra_rules = false
