# ----------------------------------------------------------------------
# timing_view.tcl
# Liberty view of a routed level at one corner
# ----------------------------------------------------------------------

# One corner a session, so that no other corner's delays leak into the
# view. The SDC given here has no set_driving_cell, which would otherwise
# be counted into every arc.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(VIEW_CORNER)

foreach vt {RVT LVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Views of the blocks inside the level, for the top
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  foreach lib $::env(VIEW_BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_ODB)

# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(VIEW_LIB)
