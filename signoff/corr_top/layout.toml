# ============================================================================
# layout.toml  -  layout settings of corr_top
# ============================================================================

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The layout is the placed top until the routed one exists.
[files]
synth = "build/corr_top/synth/corr_top.v"
def   = "build/corr_top/place.def"
