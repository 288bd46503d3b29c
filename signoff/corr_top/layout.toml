# ============================================================================
# layout.toml  -  layout settings of corr_top
# ============================================================================
