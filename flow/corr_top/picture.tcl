# ============================================================================
# picture.tcl  -  image of a placed or routed layout
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells, so the top metals and the supply nets
# are left out of the image.
set options {}
foreach control {Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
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
save_image -width $::env(PICTURE_WIDTH) {*}$area {*}$options $::env(PICTURE_PNG)
