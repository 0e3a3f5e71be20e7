# =============================================================================
# lef.tcl : abstract of the final layout
# =============================================================================

read_db $::env(HANDOFF_ODB)

# Each layer in use is blocked over the whole outline, so that the parent
# routes over the level only on layers that the level leaves free
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
