# ----------------------------------------------------------------------
# top_stage_timing.tcl
# Setup and hold summary of a top stage at each corner
# ----------------------------------------------------------------------

# Written to REPORTS_DIR as TOP_STAGE_timing.txt, with the worst paths and
# the clock skew beside it. Parasitics are those that the stage has loaded.
set stage   [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "stage"}]
set reports $::env(REPORTS_DIR)

set summary [open $reports/${stage}_timing.txt w]
foreach corner [lmap scene [sta::corners] { $scene name }] {
  puts $summary [format "%-6s %-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" \
    $stage $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold_paths.txt
report_clock_skew -digits 1 > $reports/${stage}_skew.txt
