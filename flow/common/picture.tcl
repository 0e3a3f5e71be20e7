# =============================================================================
# picture.tcl : layout picture of a placed or routed DEF
# =============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, with the supply straps left out
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
