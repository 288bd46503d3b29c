# ============================================================================
# rows.tcl  -  placement rows cut back from the SRAMs
# ============================================================================

# The SRAMs' pins sit on one edge and need a clear channel for their escape
# routing, so no row comes within the halo of any macro. Channels of 20 um
# failed global routing beside stacked SRAMs where 40 um passed.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
