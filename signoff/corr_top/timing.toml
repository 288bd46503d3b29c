# ============================================================================
# timing.toml  -  timing settings of corr_top
# ============================================================================
