# =============================================================================
# write_def.tcl
# Write a DEF from a flow database for pictures
# =============================================================================

read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
