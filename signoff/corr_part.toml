# ============================================================================
# corr_part.toml  -  sign-off configuration of corr_part
# ============================================================================

include = [
    "signoff/corr_part.limits.toml",
    "signoff/corr_part/function.toml",
    "signoff/corr_part/timing.toml",
    "signoff/corr_part/layout.toml",
]
design  = "designs/corr_part.json"
