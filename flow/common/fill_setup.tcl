# =============================================================================
# fill_setup.tcl : placement blockages off before the fillers
# =============================================================================

# The blockages of the floorplan keep cells out of routing lanes. Fillers
# left out of them cut the rows into n-well islands with no tap, which the
# well check of sign-off fails, so every row is filled from end to end.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr removed
}
puts "Fill setup: $removed placement blockages removed"
