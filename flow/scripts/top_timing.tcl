# ----------------------------------------------------------------------
# top_timing.tcl
# Placed timing of the top at SS, functional mode
# ----------------------------------------------------------------------

# Ideal clocks and placement parasitics. The slices and the sensor are
# timed by their SS views, so paths inside a slice are not seen here.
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
source [file join [file dirname [info script]] top_wire_rc.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose > $reports/check_setup.txt

# Worst setup path of each kind of startpoint and endpoint
set inputs     [all_inputs -no_clocks]
set outputs    [all_outputs]
set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]
set kinds [list \
  in2reg  [find_timing_paths -sort_by_slack -path_delay max -from $inputs -to $data_pins] \
  reg2out [find_timing_paths -sort_by_slack -path_delay max -from $clock_pins -to $outputs] \
  reg2reg [find_timing_paths -sort_by_slack -path_delay max -from $clock_pins -to $data_pins] \
  in2out  [find_timing_paths -sort_by_slack -path_delay max -from $inputs -to $outputs]]

proc slack_ps {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set summary [open $reports/summary.txt w]
puts $summary [format "%-10s %10s" kind slack_ps]
foreach {name paths} $kinds {
  puts $summary [format "%-10s %10s" $name [slack_ps $paths]]
}

# Alert from the sensor register to the stall pin of every slice
set stall_pins [get_pins -of_objects [get_cells -filter "ref_name == frag_slice" *] -filter "name == stall"]
puts $summary [format "%-10s %10s" alert [slack_ps [find_timing_paths -sort_by_slack -path_delay max -to $stall_pins]]]

puts $summary ""
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_ps %.1f" [sta::worst_slack -min]]
close $summary
