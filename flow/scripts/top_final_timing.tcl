# ----------------------------------------------------------------------
# top_final_timing.tcl
# Final timing on extracted parasitics, read for each corner
# ----------------------------------------------------------------------

# The final report reads its SPEF once, which leaves the fast corner a
# few ps off in hold; each corner reads it again here.
foreach corner [lmap scene [sta::corners] { $scene name }] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] top_stage_timing.tcl]
