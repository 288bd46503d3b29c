# ============================================================================
# change.toml  -  metal-only servo restart change of corr_top
# ============================================================================

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/eco/synth/corr_top.v"
def   = "build/metal_eco/corr_top/metal_eco.def"
gds   = "build/metal_eco/corr_top/corr_top.gds"

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# The start is the rebuilt base, which the change stage first compares cell
# for cell with the committed fingerprint of release 1.3's top.
[frozen]
start  = "build/corr_top/eco.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal2", "TopVia2"]
reason = "the servo restart change is made in metal on spare cells of release 1.3's base layers"

# ----------------------------------------------------------------------------
# Change figures
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# 42 planned nets and the 3 neighbours that the router reshapes
[[goal]]
figure = "nets_rerouted"
max    = 45

# ----------------------------------------------------------------------------
# Base check
# ----------------------------------------------------------------------------
[[fault]]
name    = "moved_base_cell"
build   = "python3 tests/faults/move_base_cell.py build/corr_top/eco.def"
command = "make eco-base-check"
says    = "BASE FAIL"
needs   = ["build/corr_top/eco.def"]
release = true
