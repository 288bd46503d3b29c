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
# The spare groups' outlines are drawn afterwards on a picture of exactly
# the die (flow/common/mark_picture.py).
set area {}
if {[info exists ::env(PICTURE_DIE)] && $::env(PICTURE_DIE)} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set area [list -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -resolution $resolution {*}$area {*}$hidden $::env(PICTURE_PNG)
