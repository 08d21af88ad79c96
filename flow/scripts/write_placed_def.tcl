# ----------------------------------------------------------------------
# write_placed_def.tcl
# Placed database to DEF for checks and sign-off
# ----------------------------------------------------------------------

read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
