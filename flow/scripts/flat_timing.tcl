# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of frag_top with each slice's own parasitics
# ----------------------------------------------------------------------

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set reports  $::env(FLAT_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}

# The SRAM has a typical view only; the constraints derate it.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
set sensor_views views/droop_temp_sensor
if {[info exists ::env(FLAT_SENSOR_VIEWS)]} {
  set sensor_views $::env(FLAT_SENSOR_VIEWS)
}
read_liberty $sensor_views/droop_temp_sensor_[string tolower $corner].lib

# Further views, such as the top's frame-buffer SRAMs
if {[info exists ::env(FLAT_LIBS)]} {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------
# Both netlists and their parasitics
# ----------------------------------------------------------------------

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design frag_top

read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == frag_slice"]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
puts "flat: [llength $slices] slices annotated from $::env(FLAT_SLICE_SPEF)"

# ----------------------------------------------------------------------
# Constraints of the top, with the tree built
# ----------------------------------------------------------------------

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set sdc_prefix constraints/frag_top
if {[info exists ::env(FLAT_SDC_PREFIX)]} {
  set sdc_prefix $::env(FLAT_SDC_PREFIX)
}
read_sdc ${sdc_prefix}_${mode}.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set check [expr {$corner eq "SS" ? "max" : "min"}]
report_checks -path_delay $check -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/${mode}_${corner}_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${mode}_${corner}_electrical.txt
report_checks -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  > $reports/${mode}_${corner}_worst.txt

# Clock arrival at every register of both levels
report_clock_skew -digits 1 > $reports/${mode}_${corner}_skew.txt
report_clock_latency -digits 1 > $reports/${mode}_${corner}_latency.txt

# The timer's own figures are in seconds
set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
set kind  [expr {$check eq "max" ? "setup" : "hold"}]
puts [format "flat: %s %s %s worst %.1f ps total %.1f ps" $mode $corner $kind $worst $total]
set summary [open $reports/${mode}_${corner}_summary.txt w]
puts $summary [format "%s %s %s %.1f %.1f" $mode $corner $kind $worst $total]
close $summary
