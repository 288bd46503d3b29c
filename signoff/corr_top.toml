# ============================================================================
# corr_top.toml  -  sign-off configuration of corr_top
# ============================================================================

include = [
    "signoff/corr_top.limits.toml",
    "signoff/corr_top/function.toml",
    "signoff/corr_top/capture_bench.toml",
    "signoff/corr_top/timing.toml",
    "signoff/corr_top/layout.toml",
    "signoff/corr_top/files.toml",
    "signoff/corr_top/decks_$decks.toml",
]
design  = "designs/corr_top.json"

# The release deck set serves every run. The extra set serves the one DRC
# run with the kit's extra rules and density on the final GDS.
[vars]
decks = "release"
