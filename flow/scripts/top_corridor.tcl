# ----------------------------------------------------------------------
# top_corridor.tcl
# Sensor pin corridor closed to every other net
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

# The corridor of top_macros.tcl leads from the sensor's pin edge to the
# edge of its keep-out. Left open, the detailed router turned other nets
# back through it from the lane outside (19 nets in run top_09). Here it
# is closed on every layer but M5, the layer of the sensor pins, and on
# M5 walls leave one slot of five tracks over each pin. A net in a slot
# can only run straight along it, so no other net gains anything there.

set m5       [[ord::get_db_tech] findLayer M5]
set m5_pitch [expr {[$m5 getPitch] / double($dbu)}]
set m5_width [expr {[$m5 getWidth] / double($dbu)}]

# pin centres and the corridor's span
set pin_centres {}
foreach iterm [$sensor getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$iterm getBBox]
  lappend pin_centres [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
}
set pin_centres [lsort -real $pin_centres]
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
set corridor_x0 [expr {[lindex $pin_centres 0] - 0.5}]
set corridor_x1 [expr {[lindex $pin_centres end] + 0.5}]
if {$sensor_orient eq "R0"} {
  set corridor_y0 [expr {$sensor_y + $sensor_h - 0.3}]
  set corridor_y1 $keep_y1
} else {
  set corridor_y0 $keep_y0
  set corridor_y1 [expr {$sensor_y + 0.3}]
}

# every layer below M8 but M5, whole corridor
foreach level {1 2 3 4 6 7} {
  set layer [[ord::get_db_tech] findLayer M$level]
  odb::dbObstruction_create $block $layer \
    [dbu $corridor_x0] [dbu $corridor_y0] [dbu $corridor_x1] [dbu $corridor_y1]
}

# M5 walls between the slots; a slot is the pin's track and two tracks on
# each side, so that the clock net keeps its double spacing, and a wall
# stands one spacing clear of the outer tracks
set slot_half [expr {2 * $m5_pitch + $m5_width / 2.0 + ($m5_pitch - $m5_width)}]
set wall_x0   $corridor_x0
set walls     0
foreach centre $pin_centres {
  set wall_x1 [expr {$centre - $slot_half}]
  if {$wall_x1 > $wall_x0} {
    odb::dbObstruction_create $block $m5 \
      [dbu $wall_x0] [dbu $corridor_y0] [dbu $wall_x1] [dbu $corridor_y1]
    incr walls
  }
  set wall_x0 [expr {$centre + $slot_half}]
}
if {$corridor_x1 > $wall_x0} {
  odb::dbObstruction_create $block $m5 \
    [dbu $wall_x0] [dbu $corridor_y0] [dbu $corridor_x1] [dbu $corridor_y1]
  incr walls
}
utl::info FLW 160 [format "sensor corridor %.3f to %.3f um, y %.3f to %.3f: %d slots on M5, %d walls" \
  $corridor_x0 $corridor_x1 $corridor_y0 $corridor_y1 [llength $pin_centres] $walls]
