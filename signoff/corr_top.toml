# ============================================================================
# corr_top.toml  -  sign-off configuration of corr_top
# ============================================================================

include = [
    "signoff/corr_top.limits.toml",
    "signoff/corr_top/function.toml",
    "signoff/corr_top/timing.toml",
    "signoff/corr_top/layout.toml",
]
design  = "designs/corr_top.json"
