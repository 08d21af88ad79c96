# ----------------------------------------------------------------------
# top_abstract.tcl
# LEF abstract of the routed top
# ----------------------------------------------------------------------

# Every layer the top uses is blocked over the whole die, so the chip
# routes over it only on the layers above M9.
read_db $::env(ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
