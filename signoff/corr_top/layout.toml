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

# The supply enters at the top's own VDD and VSS pins, five TopMetal2 taps a
# rail on the north and south straps, so the drop is judged from those pins
# and no further sources are listed.

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
[[macro]]
name = "corr_part"
lef  = "build/corr_part/views/corr_part.lef"
lib  = { slow = "build/corr_part/views/corr_part_slow.lib", typical = "build/corr_part/views/corr_part_typ.lib", fast = "build/corr_part/views/corr_part_fast.lib" }
