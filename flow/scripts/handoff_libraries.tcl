# ----------------------------------------------------------------------
# handoff_libraries.tcl
# Libraries of a routed level at one corner
# ----------------------------------------------------------------------

# The kit's three thresholds at the corner, the SRAMs' typical views and
# the views of the blocks inside the level (slices and sensor at the top).
# The top's frame-buffer SRAM is fakeram7_64x256 unless HANDOFF_BUFFER_SRAM
# names another, as for the 16 KB buffer derivative.
proc read_level_libraries {corner block_libs} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {RVT LVT SLVT} {
    foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  set buffer_sram fakeram7_64x256
  if {[info exists ::env(HANDOFF_BUFFER_SRAM)]} {
    set buffer_sram $::env(HANDOFF_BUFFER_SRAM)
  }
  foreach sram [list fakeram_256x128 $buffer_sram] {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  foreach lib $block_libs {
    read_liberty $lib
  }
}
