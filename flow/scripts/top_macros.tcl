# ----------------------------------------------------------------------
# top_macros.tcl
# Slice rows, frame-buffer SRAMs, sensor and its keep-out
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# North row in R0 with its port edge facing south, south row mirrored
# (MX) with its port edge facing north, both towards the spine.
foreach place $slice_places {
  lassign $place index inst column row
  set x [lindex $column_x $column]
  if {$row == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------

# A FinFET layout is never turned by a quarter turn, so only R0 or MX.
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation $sensor_orient -exact
$sensor setPlacementStatus FIRM

# ----------------------------------------------------------------------
# Frame-buffer SRAMs
# ----------------------------------------------------------------------

# Each slice's pair in the tier next to it, pin edges facing the gap
# between them (top_geometry.tcl)
foreach pair $pairs {
  lassign $pair index column row west_x east_x y west_orient east_orient west east
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation $west_orient -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation $east_orient -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  utl::info FLW 120 [format "slice %d SRAMs at x %.3f %s and %.3f %s, y %.3f, gap %.3f" \
    $index $west_x $west_orient $east_x $east_orient $y [expr {$east_x - $west_x - $sram_w}]]
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
set placement_blockage [odb::dbBlockage_create $block \
  [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]]

# Pin corridor: the span of the sensor's signal pins with 0.5 um to each
# side, from just inside the pin edge to the edge of the keep-out. It is
# closed on three sides, so only the sensor's own nets can enter it.
set pin_x0 Inf
set pin_x1 -Inf
foreach iterm [$sensor getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$iterm getBBox]
  set pin_x0 [expr {min($pin_x0, [um [$box xMin]])}]
  set pin_x1 [expr {max($pin_x1, [um [$box xMax]])}]
}
set corridor_x0 [expr {$pin_x0 - 0.5}]
set corridor_x1 [expr {$pin_x1 + 0.5}]
if {$sensor_orient eq "R0"} {
  set corridor_y0 [expr {$sensor_y + $sensor_h - 0.3}]
  set corridor_y1 $keep_y1
  set closed [list \
    [list $keep_x0 $keep_y0 $keep_x1 $corridor_y0] \
    [list $keep_x0 $corridor_y0 $corridor_x0 $keep_y1] \
    [list $corridor_x1 $corridor_y0 $keep_x1 $keep_y1]]
} else {
  set corridor_y0 $keep_y0
  set corridor_y1 [expr {$sensor_y + 0.3}]
  set closed [list \
    [list $keep_x0 $corridor_y1 $keep_x1 $keep_y1] \
    [list $keep_x0 $keep_y0 $corridor_x0 $corridor_y1] \
    [list $corridor_x1 $keep_y0 $keep_x1 $corridor_y1]]
}

# No signal routing below M8 over the sensor and its keep-out, but for
# the corridor.
foreach level {1 2 3 4 5 6 7} {
  set layer [[ord::get_db_tech] findLayer M$level]
  foreach rect $closed {
    lassign $rect x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

utl::info FLW 104 [format "sensor at (%.3f, %.3f) %s, keep-out %.3f %.3f %.3f %.3f, corridor x %.3f to %.3f" \
  $sensor_x $sensor_y $sensor_orient $keep_x0 $keep_y0 $keep_x1 $keep_y1 $corridor_x0 $corridor_x1]
