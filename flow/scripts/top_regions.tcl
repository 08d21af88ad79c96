# ----------------------------------------------------------------------
# top_regions.tcl
# Placement regions of the top's units, and wire estimates
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

# The registers, the AXI clock divider and the AXI reset synchronizer at
# the west end, next to the AXI pins; the identifier allocator and the
# alert register just west of the sensor, where every slice is within
# reach. Synthesis keeps these units whole, so their cells carry the
# unit's instance name. Other cells stay out of a region. A region
# leaves a band of TOP_REGION_BAND_UM along each slice row free, because
# the slice pins of column 0 and the in_ pins of column 1 lie over the
# regions, and repair buffers held 40 um off at the region's edge broke
# the slew limit of the slices' scan outputs (run top_07).
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
set regions [list \
  registers $::env(TOP_REGS_WIDTH_UM) 0.0 {u_regs/* u_clkdiv.* u_axi_reset.*} \
  allocator $::env(TOP_ALLOC_WIDTH_UM) [expr {$keep_x0 - $::env(TOP_ALLOC_WIDTH_UM)}] {u_idalloc/* u_alert/*}]

foreach {name width x0 units} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set band $::env(TOP_REGION_BAND_UM)
  odb::dbBox_create $region [dbu $x0] [dbu [expr {$spine_lo + $band}]] [dbu [expr {$x0 + $width}]] [dbu [expr {$spine_hi - $band}]]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $units {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  utl::info FLW 109 [format "region %s: x %.1f to %.1f, %d cells of %s" $name $x0 [expr {$x0 + $width}] $members $units]
}

source [file join [file dirname [info script]] top_wire_rc.tcl]

# scan_en is held low in func; its setup to the scan flops is no path
# for timing-driven placement (see top_repair.tcl).
set_false_path -setup -from [get_ports scan_en]
