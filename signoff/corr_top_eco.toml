# ============================================================================
# corr_top_eco.toml  -  sign-off configuration of the changed corr_top
# ============================================================================

include = [
    "signoff/corr_top.limits.toml",
    "signoff/corr_top/function.toml",
    "signoff/corr_top_eco/capture_bench.toml",
    "signoff/corr_top/timing.toml",
    "signoff/corr_top/layout.toml",
    "signoff/corr_top/decks_$decks.toml",
    "signoff/corr_top_eco/change.toml",
]
name    = "corr_top_eco"
design  = "designs/corr_top_eco.json"

[vars]
decks = "release"
