# ----------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of one level at the SS corner
# ----------------------------------------------------------------------

# Run from the repository root by tools/flow.mk:
#   gatesyn tools/synth.tcl DESIGN FILELIST SDC NETLIST REPORTS
lassign $argv design filelist sdc netlist reports
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $reports

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first library sets the units (ps), so the SRAM view (ns) comes last.
foreach vt {RVT LVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_${date}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef

# Cells kept out of the netlist
#   *x1p* *xp*      the platform's low-drive cells that crowd routing
#   SDF*            scan flops, swapped in after the floorplan
#   DFFHQx4 DFFLQx4 no scan twin
#   DFFASRHQN*      asynchronous set and reset, which scan flops lack
#   DHL* DLL*       latches
#   ICG*            all clock gates but the one named for gating below
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*}
unset_dont_use ICGx2_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------
# Design rules and register policy
# ----------------------------------------------------------------------

# Registers keep their names and polarity, so that sign-off's register
# matching and the equivalence check follow the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every register enable of four bits or more gets the ICG cell.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4

# SLVT counts 0.25 larger than RVT, which holds its share near a quarter.
set_layout_estimate -figures {leak_price 0.25}

# ----------------------------------------------------------------------
# Read and build
# ----------------------------------------------------------------------

set list [open $filelist]
set sources [regsub -all -line {#.*$} [read $list] {}]
close $list
read_rtl -top $design -ignore_assertions $sources
link_design $design
read_sdc -read_dir /opt/signoff $sdc

# Synthesis times with a late derate of 10%, 5% above the constraints',
# because placement wires and buffers cost the adder chains about 20 ps
# more than the estimate foresees (run slice_04).
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# SYNTH_STAGES names a folder for the stage files that guide eqcheck;
# they leave the netlist unchanged, and are not written by default.
if {[info exists ::env(SYNTH_STAGES)]} {
  synthesize -effort high -stages $::env(SYNTH_STAGES)
} else {
  synthesize -effort high
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_netlist $netlist
report_results > $reports/results.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 -digits 1 > $reports/paths.txt
report_wns -digits 1 > $reports/wns.txt
report_tns -digits 1 >> $reports/wns.txt

# Threshold share of the standard cells
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set report [open $reports/vt_share.txt w]
puts $report [format "cells %d  RVT %d  LVT %d  SLVT %d  SLVT share %.1f%%" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
close $report
