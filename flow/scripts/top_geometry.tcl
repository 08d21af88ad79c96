# ----------------------------------------------------------------------
# top_geometry.tcl
# Floorplan figures shared by the top's layout scripts
# ----------------------------------------------------------------------

# Sourced at the start of each top_*.tcl step. Every figure is derived
# from the die, the two masters and the TOP_* settings of config.mk.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {um_value} {
  return [expr {round($um_value * [[ord::get_db_block] getDefUnits])}]
}

# Nearest point of the grid offset + k * pitch
proc snap {value pitch {offset 0.0}} {
  set steps [expr {round(($value - $offset) / $pitch)}]
  return [expr {round(($offset + $steps * $pitch) * 1000.0) / 1000.0}]
}

# ----------------------------------------------------------------------
# Die, masters and instances
# ----------------------------------------------------------------------

set die      [$block getDieArea]
set die_w    [um [$die xMax]]
set die_h    [um [$die yMax]]

set slice_master  [[ord::get_db] findMaster frag_slice]
set sensor_master [[ord::get_db] findMaster droop_temp_sensor]
set slice_w  [um [$slice_master getWidth]]
set slice_h  [um [$slice_master getHeight]]
set sensor_w [um [$sensor_master getWidth]]
set sensor_h [um [$sensor_master getHeight]]

# Slices in index order, from the instance names u_slice[N].u_slice
set slice_by_index {}
set sensor ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master == $slice_master} {
    if {![regexp {u_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 101 "slice instance [$inst getName] has no index in its name"
    }
    lappend slice_by_index [list $index $inst]
  } elseif {$master == $sensor_master} {
    set sensor $inst
  }
}
set slice_by_index [lsort -integer -index 0 $slice_by_index]
set slice_count    [llength $slice_by_index]
if {$slice_count < 6 || $slice_count > 8 || $sensor eq ""} {
  utl::error FLW 102 "expected 6 to 8 slices and one sensor, found $slice_count slices"
}

# ----------------------------------------------------------------------
# Slice columns and rows
# ----------------------------------------------------------------------

# Four columns separated by plain channels and centred on the die. A
# column starts on the 0.144 um grid common to the M3 and M5 tracks, so
# the slice pins (M3 and M5) land on the top's tracks in R0 and MX.
set column_count 4
set channel      $::env(TOP_CHANNEL_UM)
set column_pitch [expr {$slice_w + $channel}]
set row_width    [expr {$column_count * $slice_w + ($column_count - 1) * $channel}]
set column_x0    [snap [expr {($die_w - $row_width) / 2.0}] 0.144]
set column_x {}
for {set column 0} {$column < $column_count} {incr column} {
  lappend column_x [expr {$column_x0 + $column * $column_pitch}]
}

# The spine holds the sensor keep-out and a routing lane above and below.
set keepout    $::env(TOP_KEEPOUT_UM)
set lane       $::env(TOP_LANE_UM)
set spine_goal [expr {$sensor_h + 2 * $keepout + 2 * $lane}]

# The open M6 tracks over a slice must meet the top's M6 tracks (pitch
# 0.064, offset 0.016). In R0 that puts the slice origin on a multiple
# of 0.064; mirrored (MX) it puts it at 0.032 - height, modulo 0.064.
set m6_pitch     0.064
set m6_offset    0.016
set south_offset [expr {fmod(2 * $m6_offset - $slice_h, $m6_pitch) + $m6_pitch}]
set south_y      [snap [expr {($die_h - 2 * $slice_h - $spine_goal) / 2.0}] $m6_pitch $south_offset]
set spine_lo     [expr {$south_y + $slice_h}]
set north_y      [snap [expr {$spine_lo + $spine_goal}] $m6_pitch]
set spine_hi     $north_y
set spine_h      [expr {$spine_hi - $spine_lo}]

# Placement of each slice: {index inst column row}, row 0 north (R0) and
# row 1 south (MX). Slices west of the sensor (index below (S+1)/2) fill
# the two west columns, the others the two east columns.
set west_count [expr {($slice_count + 1) / 2}]
set slice_places {}
foreach entry $slice_by_index {
  lassign $entry index inst
  if {$index < $west_count} {
    set order  $index
    set column [expr {$order / 2}]
  } else {
    set order  [expr {$index - $west_count}]
    set column [expr {2 + $order / 2}]
  }
  lappend slice_places [list $index $inst $column [expr {$order % 2}]]
}

# ----------------------------------------------------------------------
# Sensor and keep-out
# ----------------------------------------------------------------------

# Upright (R0), pin edge north, in the middle of the spine. Its pins sit
# on multiples of 0.048 um, so x = 0.012 modulo 0.048 puts them on the
# top's M5 tracks.
set sensor_orient R0
set sensor_x [snap [expr {($die_w - $sensor_w) / 2.0}] 0.048 0.012]
set sensor_y [snap [expr {($spine_lo + $spine_hi - $sensor_h) / 2.0}] 0.001]
set keepout_box [list \
  [expr {$sensor_x - $keepout}] [expr {$sensor_y - $keepout}] \
  [expr {$sensor_x + $sensor_w + $keepout}] [expr {$sensor_y + $sensor_h + $keepout}]]
