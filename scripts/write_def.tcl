# ============================================================================
# write_def.tcl -- DEF of a database, for the layout picture
# ============================================================================

read_db $::env(RKB_ODB)
write_def $::env(RKB_DEF)
