# ============================================================================
# picture.tcl  -  PNG of a placed block from its DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rails, fillers and signal nets are left out, and 2 um a pixel keeps a
# partition under 900 pixels wide and the file small enough for documents.
set hidden {}
foreach control {Nets/* Layers/Metal1 Instances/Physical/*} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 2.0 {*}$hidden $::env(PICTURE_PNG)
