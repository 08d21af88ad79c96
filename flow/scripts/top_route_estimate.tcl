# ----------------------------------------------------------------------
# top_route_estimate.tcl
# Placed top timed on global routes at SS
# ----------------------------------------------------------------------

# A cross-check of the placement estimate: the global router chooses the
# layers, and the platform's layer values give the wires. No repair.
set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $::env(PLACED_REPORTS)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/route_setup_paths.txt
set summary [open $reports/route_summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_ps %.1f" [sta::worst_slack -min]]
close $summary
