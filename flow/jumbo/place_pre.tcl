# ----------------------------------------------------------------------
# place_pre.tcl
# Regions with scan lane slots, core reset kept whole
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts top_geometry.tcl]

# ----------------------------------------------------------------------
# Regions with scan lane slots
# ----------------------------------------------------------------------

# The regions of top_geometry.tcl span the spine's height, and the scan
# lanes of every column cross it over the registers and merge regions.
# Fenced from edge to edge, those regions kept every repeater out: the
# south row's scan inputs ran 215 um unbuffered and missed setup by up to
# 7 ps on global routes. Each region therefore leaves a slot over the
# span of the slice scan pins, and 2 um each side, free for the lanes'
# repeaters. Opening the whole regions to other cells instead crowded
# them and cost the north row's scan outputs 30 ps.
set scan_span   [pin_span $slice_master {scan_*}]
set slot_margin 2.0
set slots {}
foreach x $column_x {
  lappend slots [list [expr {$x + [lindex $scan_span 0] - $slot_margin}] [expr {$x + [lindex $scan_span 1] + $slot_margin}]]
}

proc carve {boxes slots} {
  foreach slot $slots {
    lassign $slot slot_x0 slot_x1
    set pieces {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$slot_x1 <= $x0 || $slot_x0 >= $x1} {
        lappend pieces $box
        continue
      }
      if {$slot_x0 > $x0} {
        lappend pieces [list $x0 $y0 $slot_x0 $y1]
      }
      if {$slot_x1 < $x1} {
        lappend pieces [list $slot_x1 $y0 $x1 $y1]
      }
    }
    set boxes $pieces
  }
  return $boxes
}

# Fenced regions as in top_regions.tcl, with the carved boxes
foreach {name boxes prefixes} $regions {
  set boxes  [carve $boxes $slots]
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

source [file join [file dirname [info script]] .. scripts top_wire_rc.tcl]

# scan_en is held low in func; its setup to the scan flops is no path
# for timing-driven placement.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------

# Timing-driven global placement keeps the inverters of its repairs. On
# the core reset, whose loads lie all along the taller spine, they chained
# the units' reset inverters into one path across the die (-1,192 ps
# after detailed placement, first placement of the derivative). The nets
# from the synchronizer to the units' first gates are kept out of those
# repairs here, and given back to the repair after global placement
# (place_post.tcl), whose repair buffers them as trees.
source [file join [file dirname [info script]] reset_nets.tcl]
set reset_nets [core_reset_nets $block]
foreach net $reset_nets {
  $net setDoNotTouch 1
}
utl::info FLW 147 "core reset: [llength $reset_nets] nets kept out of the placement repairs"
