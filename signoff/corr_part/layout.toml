# ============================================================================
# layout.toml  -  layout settings of corr_part
# ============================================================================

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The placed database stands in until the routed one exists.
[files]
synth = "build/corr_part/synth/corr_part.v"
def   = "build/corr_part/place.def"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# reference spectrum
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# partial-correlation banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
