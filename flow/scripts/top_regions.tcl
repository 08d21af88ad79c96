# ----------------------------------------------------------------------
# top_regions.tcl
# Placement regions of the top's units, and wire estimates
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

# Fenced regions of top_geometry.tcl: the registers at the west end, the
# allocator and alert beside the sensor, each merge between the pairs of
# its half, and each frame buffer at its pair. Other cells stay out of a
# region.
foreach {name boxes prefixes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  set cells 0.0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        if {![[$inst getMaster] isBlock]} {
          $group addInst $inst
          incr members
          set master [$inst getMaster]
          set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 123 "region $name: no cell of $prefixes"
  }
  utl::info FLW 109 [format "region %s: %d boxes of %.0f um2, %d cells of %s, %.0f um2 (%.0f%%)" \
    $name [llength $boxes] $area $members [join $prefixes] $cells [expr {100.0 * $cells / $area}]]
}

source [file join [file dirname [info script]] top_wire_rc.tcl]

# scan_en is held low in func; its setup to the scan flops is no path
# for timing-driven placement (see top_repair.tcl).
set_false_path -setup -from [get_ports scan_en]
