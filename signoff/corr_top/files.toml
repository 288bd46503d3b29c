# ============================================================================
# files.toml  -  layout files of corr_top
# ============================================================================

[files]
synth = "build/corr_top/synth/corr_top.v"
def   = "build/corr_top/eco.def"
gds   = "build/corr_top/corr_top.gds"
