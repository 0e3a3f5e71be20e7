# =============================================================================
# padding.tcl : free sites beside the many-input cells
# =============================================================================

# The detailed router's violations gathered round the lanes' block
# multiplexers, whose seven- and eight-input cells need more tracks for their
# pins than their own width holds. Every such cell keeps one site free on
# each side in every placement step.
set_placement_padding -masters [get_lib_cells {*/OA33* */AO33* */OA222* */AO222* */AND5* */OR5*}] \
    -left 1 -right 1
