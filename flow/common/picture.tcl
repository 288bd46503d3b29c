# ============================================================================
# picture.tcl  -  PNG of a placed block from its DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rails, fillers and signal nets are left out, and 2 um a pixel keeps a
# partition under 900 pixels wide and the file small enough for documents.
# PICTURE_NETS=1 keeps the signal and clock wiring of a routed block, and
# PICTURE_RESOLUTION sets another scale in um a pixel.
set hidden_controls {Nets/* Layers/Metal1 Instances/Physical/*}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS)} {
    set hidden_controls {Nets/Power Nets/Ground Layers/Metal1 Instances/Physical/*}
}
set hidden {}
foreach control $hidden_controls {
    lappend hidden -display_option [list $control false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -resolution $resolution {*}$hidden $::env(PICTURE_PNG)
