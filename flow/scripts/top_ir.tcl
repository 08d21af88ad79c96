# ----------------------------------------------------------------------
# top_ir.tcl
# Static drop estimate of the top grid from its bumps
# ----------------------------------------------------------------------

# Power at TT: the top's cells by their Liberty with default activity,
# each slice at IR_SLICE_MW (an assumption until its own run gives it),
# each frame-buffer SRAM at 4 mW and the sensor at its 0.5 mW on VDDA.
# The bump pins are the sources.
set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $::env(PLACED_REPORTS)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the kit's
# extraction values for their minimum width, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

foreach slice [get_cells -filter "ref_name == frag_slice" *] {
  set_pdnsim_inst_power -inst [get_name $slice] -power [expr {$::env(IR_SLICE_MW) / 1000.0}]
}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *] {
  set_pdnsim_inst_power -inst [get_name $sram] -power 0.004
}
foreach sensor [get_cells -filter "ref_name == droop_temp_sensor" *] {
  set_pdnsim_inst_power -inst [get_name $sensor] -power 0.0005
}
set_pdnsim_net_voltage -net VDD  -voltage 0.7
set_pdnsim_net_voltage -net VSS  -voltage 0.0
set_pdnsim_net_voltage -net VDDA -voltage 0.7

report_power > $reports/power_tt.txt
foreach net {VDD VSS VDDA} {
  analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv
}
