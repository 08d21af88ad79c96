# ----------------------------------------------------------------------
# handoff_budgets.tcl
# Port budgets of a routed level at one corner
# ----------------------------------------------------------------------

# The mode's own SDC is read on the routed database with its parasitics,
# so each port delay is resolved against the mean clock arrival that the
# constraints name. The constraints as the timer holds them and the clocks
# with their mean arrival go to two files that handoff_budgets.py turns
# into the budget SDC.
source [file join [file dirname [info script]] handoff_libraries.tcl]
set corner $::env(BUDGET_CORNER)
read_level_libraries $corner $::env(BUDGET_BLOCK_LIBS)
read_db $::env(BUDGET_ODB)

set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)

write_sdc -digits 3 $::env(BUDGET_CONSTRAINTS)

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set clocks [open $::env(BUDGET_CLOCKS) w]
puts $clocks "# clock generated period rise fall mean_arrival (ps, corner $corner)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  puts $clocks [format "%s %d %.3f %.3f %.3f %.3f" $name [get_property $clock is_generated] \
    [get_property $clock period] [sta::time_sta_ui $rise] [sta::time_sta_ui $fall] [mean_clock_arrival $name]]
}
close $clocks
