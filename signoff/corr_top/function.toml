# ============================================================================
# function.toml  -  function settings of corr_top
# ============================================================================
