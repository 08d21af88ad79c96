# ----------------------------------------------------------------------
# timing_view.tcl
# Liberty view of a routed level at one corner
# ----------------------------------------------------------------------

# One corner a session, so that no other corner's delays leak into the
# view. The SDC given here has no set_driving_cell, which would otherwise
# be counted into every arc.
source [file join [file dirname [info script]] handoff_libraries.tcl]
set corner $::env(VIEW_CORNER)

# Views of the blocks inside the level, for the top
set block_libs {}
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  set block_libs $::env(VIEW_BLOCK_LIBS)
}
read_level_libraries $corner $block_libs
read_db $::env(VIEW_ODB)

# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(VIEW_LIB)
