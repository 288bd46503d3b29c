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
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
