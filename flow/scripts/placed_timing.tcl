# ----------------------------------------------------------------------
# placed_timing.tcl
# Placed setup timing at SS with sign-off constraints
# ----------------------------------------------------------------------

# Estimated wires, ideal clocks, the mode's SDC with its derates and
# uncertainty, and the SS libraries of all three thresholds.
set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $::env(PLACED_REPORTS)

# ----------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
check_setup -verbose > $reports/check_setup.txt

set summary [open $reports/summary.txt w]
puts $summary [format "setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps (ideal clocks, placement wires)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $summary [format "failing setup endpoints %d" \
  [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
close $summary
