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

# Nearest point of the grid offset + k * pitch, or the nearest one at or
# below (snap_down) or at or above (snap_up) the value
proc snap {value pitch {offset 0.0}} {
  set steps [expr {round(($value - $offset) / $pitch)}]
  return [expr {round(($offset + $steps * $pitch) * 1000.0) / 1000.0}]
}

proc snap_down {value pitch {offset 0.0}} {
  set steps [expr {int(floor(($value - $offset) / $pitch + 1e-6))}]
  return [expr {round(($offset + $steps * $pitch) * 1000.0) / 1000.0}]
}

proc snap_up {value pitch {offset 0.0}} {
  set steps [expr {int(ceil(($value - $offset) / $pitch - 1e-6))}]
  return [expr {round(($offset + $steps * $pitch) * 1000.0) / 1000.0}]
}

# Span in x (um, from the master's west edge) of the pins that match
proc pin_span {master pattern} {
  set low  Inf
  set high -Inf
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low  [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$low / $dbu}] [expr {$high / $dbu}]]
}

# ----------------------------------------------------------------------
# Die, masters and instances
# ----------------------------------------------------------------------

set die      [$block getDieArea]
set die_w    [um [$die xMax]]
set die_h    [um [$die yMax]]

set slice_master  [[ord::get_db] findMaster frag_slice]
set sensor_master [[ord::get_db] findMaster droop_temp_sensor]
set sram_master   [[ord::get_db] findMaster $::env(TOP_SRAM_MASTER)]
if {$sram_master eq "NULL"} {
  utl::error FLW 114 "no master $::env(TOP_SRAM_MASTER) for the frame buffers"
}
set slice_w  [um [$slice_master getWidth]]
set slice_h  [um [$slice_master getHeight]]
set sensor_w [um [$sensor_master getWidth]]
set sensor_h [um [$sensor_master getHeight]]
set sram_w   [um [$sram_master getWidth]]
set sram_h   [um [$sram_master getHeight]]

# Slices in index order, from the instance names u_slice[N].u_slice, and
# the frame-buffer SRAMs by the slice index in their own names
set slice_by_index {}
set srams_by_index [dict create]
set sensor ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master == $slice_master} {
    if {![regexp {u_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 101 "slice instance [$inst getName] has no index in its name"
    }
    lappend slice_by_index [list $index $inst]
  } elseif {$master == $sram_master} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 115 "frame-buffer SRAM [$inst getName] has no slice index in its name"
    }
    dict lappend srams_by_index [scan $index %d] $inst
  } elseif {$master == $sensor_master} {
    set sensor $inst
  }
}
set slice_by_index [lsort -integer -index 0 $slice_by_index]
set slice_count    [llength $slice_by_index]
if {$slice_count < 6 || $slice_count > 8 || $sensor eq ""} {
  utl::error FLW 102 "expected 6 to 8 slices and one sensor, found $slice_count slices"
}
foreach entry $slice_by_index {
  set index [lindex $entry 0]
  if {![dict exists $srams_by_index $index] || [llength [dict get $srams_by_index $index]] != 2} {
    utl::error FLW 116 "slice $index has not two frame-buffer SRAMs"
  }
}
if {[dict size $srams_by_index] != $slice_count} {
  utl::error FLW 117 "frame-buffer SRAMs name [dict size $srams_by_index] slices, there are $slice_count"
}

# ----------------------------------------------------------------------
# Track grids of the SRAM pins
# ----------------------------------------------------------------------

# Offset and pitch (um) of a layer's tracks across its direction
proc track_grid {layer} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set dbu [$block getDefUnits]
  return [list [expr {[lindex $tracks 0] / double($dbu)}] [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]]
}

# Distance of x from the nearest point of the grid offset + k * pitch
proc off_grid {x pitch {offset 0.0}} {
  set steps [expr {($x - $offset) / $pitch}]
  return [expr {abs($steps - round($steps)) * $pitch}]
}

# Residue of x modulo pitch, in [0, pitch)
proc residue {x pitch} {
  return [expr {($x / $pitch - floor($x / $pitch + 1e-9)) * $pitch}]
}

# Least common multiple of two pitches (um), counted in nm
proc common_pitch {a b} {
  set a [expr {round($a * 1000)}]
  set b [expr {round($b * 1000)}]
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a * $b / $x / 1000.0}]
}

# The SRAM's signal pins lie on its west edge on M4, one on every M4
# track. Its y lies on the 0.27 um rows and puts the pins on the top's M4
# tracks; upright (R0, MY) and flipped (MX, R180) need different
# offsets. Its x puts the pin shapes' centre on an M5 track and next to
# an M3 track, so each pin can be reached from above and below.
lassign [track_grid M3] m3_offset m3_pitch
lassign [track_grid M4] m4_offset m4_pitch
lassign [track_grid M5] m5_offset m5_pitch
set row_pitch 0.27
set sram_pin_y Inf
set sram_pin_x0 Inf
set sram_pin_x1 -Inf
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set sram_pin_y  [expr {min($sram_pin_y, [um [expr {[$box yMin] + [$box yMax]}]] / 2.0)}]
      set sram_pin_x0 [expr {min($sram_pin_x0, [um [$box xMin]])}]
      set sram_pin_x1 [expr {max($sram_pin_x1, [um [$box xMax]])}]
    }
  }
}
if {$sram_pin_x1 > $sram_w / 2.0} {
  utl::error FLW 118 "$::env(TOP_SRAM_MASTER) has signal pins away from its west edge"
}
set y_period [common_pitch $row_pitch $m4_pitch]
foreach {family pin_y} [list upright $sram_pin_y flipped [expr {$sram_h - $sram_pin_y}]] {
  set found ""
  for {set step 0} {$step * $row_pitch < $y_period - 1e-6} {incr step} {
    if {[off_grid [expr {$step * $row_pitch + $pin_y}] $m4_pitch $m4_offset] < 1e-6} {
      set found [expr {$step * $row_pitch}]
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 119 "no row puts the $family SRAM pins on M4 tracks"
  }
  set y_offset($family) $found
}

# x offset, modulo the common pitch of M3 and M5 tracks, of an SRAM whose
# pins face west (R0, MX) or east (MY, R180)
set x_period [common_pitch $m3_pitch $m5_pitch]
set best Inf
for {set nm 0} {$nm < round($x_period * 1000)} {incr nm} {
  set centre [expr {$nm / 1000.0 + ($sram_pin_x0 + $sram_pin_x1) / 2.0}]
  if {[off_grid $centre $m5_pitch $m5_offset] > 1e-6} {
    continue
  }
  set m3_distance [off_grid $centre $m3_pitch $m3_offset]
  if {$m3_distance < $best - 1e-6} {
    set best $m3_distance
    set x_offset(pins_west) [expr {$nm / 1000.0}]
  }
}
set x_offset(pins_east) [residue [expr {$x_offset(pins_west) - $sram_w + $sram_pin_x0 + $sram_pin_x1}] $x_period]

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

# M8 and M9 mesh of top_pdn.tcl: 2 um straps, VDD and VSS alternating
# every 5 um
set mesh_width   2.0
set mesh_spacing 3.0
set mesh_pitch   10.0
set mesh_step    [expr {$mesh_pitch / 2.0}]

# The spine holds the sensor keep-out with a routing lane above and
# below it, and two tiers of frame-buffer SRAMs, each TOP_SRAM_EDGE_UM
# from its slice row, with a middle channel between them. Its height is
# a multiple of the M8 step, so that the gaps between M8 straps can be
# centred on both of its edges.
set keepout     $::env(TOP_KEEPOUT_UM)
set lane        $::env(TOP_LANE_UM)
set sram_edge   $::env(TOP_SRAM_EDGE_UM)
set sram_middle $::env(TOP_SRAM_MIDDLE_UM)
set spine_goal  [expr {max($sensor_h + 2 * $keepout + 2 * $lane, 2 * $sram_h + 2 * $sram_edge + $sram_middle)}]
set spine_goal  [snap_up $spine_goal $mesh_step]

# The open M6 tracks over a slice must meet the top's M6 tracks (pitch
# 0.064, offset 0.016). In R0 that puts the slice origin on a multiple
# of 0.064; mirrored (MX) it puts it at 0.032 - height, modulo 0.064.
set m6_pitch     0.064
set m6_offset    0.016
set south_offset [expr {fmod(2 * $m6_offset - $slice_h, $m6_pitch) + $m6_pitch}]
# The rows and the spine are centred on the die to within a micron: of
# the places on that grid, the one whose SRAM tiers land nearest their
# slice rows on the SRAMs' own grid (below) leaves the widest middle
# channel.
set centred [snap [expr {($die_h - 2 * $slice_h - $spine_goal) / 2.0}] $m6_pitch $south_offset]
set best Inf
for {set step -16} {$step <= 16} {incr step} {
  set try_lo [expr {$centred + $step * $m6_pitch + $slice_h}]
  set try_hi [snap [expr {$try_lo + $spine_goal}] $m6_pitch]
  set north_edge [expr {$try_hi - $sram_h - [snap_down [expr {$try_hi - $sram_edge - $sram_h}] $y_period $y_offset(upright)]}]
  set south_edge [expr {[snap_up [expr {$try_lo + $sram_edge}] $y_period $y_offset(flipped)] - $try_lo}]
  set cost [expr {max($north_edge, $south_edge) + 1e-3 * abs($step)}]
  if {$cost < $best} {
    set best    $cost
    set south_y [expr {$centred + $step * $m6_pitch}]
  }
}
set south_y      [expr {round($south_y * 1000.0) / 1000.0}]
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

# ----------------------------------------------------------------------
# Frame-buffer SRAM pairs
# ----------------------------------------------------------------------

# Each slice's pair lies in the tier next to its slice row, centred
# under the slice's out_ pins: the west SRAM with its pins facing east
# (MY, or R180 in the south tier), the east one facing west (R0, or MX),
# with TOP_SRAM_GAP_UM between the pin edges for the buffer's logic. The
# south tier is flipped, so in both tiers the read data pins face the
# middle channel. A pair that would come within TOP_SRAM_CLEARANCE_UM of
# the keep-out moves away from it, and a pair beyond the ends of the
# slice rows moves in.
set sram_gap   $::env(TOP_SRAM_GAP_UM)
set sram_halo  $::env(TOP_SRAM_HALO_UM)
set sram_clear $::env(TOP_SRAM_CLEARANCE_UM)
set out_span   [pin_span $slice_master {out_*}]
set out_centre [expr {([lindex $out_span 0] + [lindex $out_span 1]) / 2.0}]
set sensor_centre [expr {$sensor_x + $sensor_w / 2.0}]
set rows_x0    $column_x0
set rows_x1    [expr {$column_x0 + $row_width}]
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
set north_tier_y [snap_down [expr {$spine_hi - $sram_edge - $sram_h}] $y_period $y_offset(upright)]
set south_tier_y [snap_up [expr {$spine_lo + $sram_edge}] $y_period $y_offset(flipped)]
set pair_w     [expr {2 * $sram_w + $sram_gap}]

# {index column row west_x east_x y west_orient east_orient west east}
set pairs {}
foreach place $slice_places {
  lassign $place index inst column row
  set centre [expr {[lindex $column_x $column] + $out_centre}]
  set pair_x [expr {$centre - $pair_w / 2.0}]
  set move   0.0
  if {$pair_x + $pair_w > $keep_x0 - $sram_clear && $pair_x < $keep_x1 + $sram_clear} {
    if {$centre < $sensor_centre} {
      set move [expr {$keep_x0 - $sram_clear - $pair_x - $pair_w}]
    } else {
      set move [expr {$keep_x1 + $sram_clear - $pair_x}]
    }
  } elseif {$pair_x < $rows_x0} {
    set move [expr {$rows_x0 - $pair_x}]
  } elseif {$pair_x + $pair_w > $rows_x1} {
    set move [expr {$rows_x1 - $pair_x - $pair_w}]
  }
  set west_x [expr {$pair_x + $move}]
  set east_x [expr {$pair_x + $move + $sram_w + $sram_gap}]
  if {$move < 0} {
    set west_x [snap_down $west_x $x_period $x_offset(pins_east)]
    set east_x [snap_down $east_x $x_period $x_offset(pins_west)]
  } elseif {$move > 0} {
    set west_x [snap_up $west_x $x_period $x_offset(pins_east)]
    set east_x [snap_up $east_x $x_period $x_offset(pins_west)]
  } else {
    set west_x [snap $west_x $x_period $x_offset(pins_east)]
    set east_x [snap $east_x $x_period $x_offset(pins_west)]
  }
  set members [lsort [lmap sram [dict get $srams_by_index $index] {$sram getName}]]
  set west [$block findInst [lindex $members 0]]
  set east [$block findInst [lindex $members 1]]
  if {$row == 0} {
    lappend pairs [list $index $column $row $west_x $east_x $north_tier_y MY R0 $west $east]
  } else {
    lappend pairs [list $index $column $row $west_x $east_x $south_tier_y R180 MX $west $east]
  }
}

# ----------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------

# {name boxes prefixes}: a fenced region for the cells whose names start
# with one of the prefixes. Synthesis keeps these units whole, so every
# cell of a unit carries its instance name. A region leaves a band of
# TOP_REGION_BAND_UM free along each slice row, where the slices' scan
# outputs and other pins get their repair buffers (run top_07).
set band  $::env(TOP_REGION_BAND_UM)
set reach $::env(TOP_SRAM_REACH_UM)
set pair_x0 [dict create]
set pair_x1 [dict create]
foreach pair $pairs {
  lassign $pair index column row west_x east_x
  dict set pair_x0 $column $west_x
  dict set pair_x1 $column [expr {$east_x + $sram_w}]
}
set regions {}

# Registers, the AXI clock divider and the AXI reset synchronizer at the
# west end, next to the AXI pins and short of the first pair
set x1 [expr {min($::env(TOP_REGS_WIDTH_UM), [dict get $pair_x0 0] - $sram_halo)}]
lappend regions registers [list [list 0.0 [expr {$spine_lo + $band}] $x1 [expr {$spine_hi - $band}]]] \
  {u_regs/ u_clkdiv. u_axi_reset.}

# Identifier allocator and alert register just west of the sensor, where
# every slice is within reach: the strip between the keep-out and the
# pairs west of it. The middle channel beside it stays open for the
# repeaters of the stream lanes that cross the spine over those pairs.
# The core reset synchronizer joins them in the middle of the die, since
# its loads now lie all along the spine: from beside the registers its
# buffer tree missed setup by 235 ps at the east buffers (run fp2).
set x0 -Inf
foreach column [dict keys $pair_x1] {
  if {[dict get $pair_x1 $column] < $keep_x0} {
    set x0 [expr {max($x0, [dict get $pair_x1 $column] + $sram_halo)}]
  }
}
lappend regions allocator [list [list $x0 [expr {$spine_lo + $band}] $keep_x0 [expr {$spine_hi - $band}]]] \
  {u_idalloc/ u_alert/ u_core_reset.}

# Each merge between the pairs of the two columns of its half, where the
# rows of its four buffers meet. It keeps the band from the pairs as
# well: where it reached their halo, the rows coming in over the pairs
# and the merge's own wires overflowed the edge (run fp2).
foreach name {merge_west merge_east} columns {{0 1} {2 3}} {
  lassign $columns west east
  lappend regions $name [list [list \
    [expr {[dict get $pair_x1 $west] + $band}] [expr {$spine_lo + $band}] \
    [expr {[dict get $pair_x0 $east] - $band}] [expr {$spine_hi - $band}]]] \
    [list u_$name/]
}

# Each frame buffer in the gap of its pair and in a strip of the middle
# channel TOP_SRAM_REACH_UM deep along the pair. Its cells carry the
# name of the unit that holds the pair's SRAMs.
foreach pair $pairs {
  lassign $pair index column row west_x east_x y west_orient east_orient west east
  set name [$west getName]
  set unit [string first / $name]
  if {$unit < 0} {
    utl::error FLW 122 "SRAM $name lies in no unit of the top"
  }
  set prefix [string range $name 0 $unit]
  set gap_x0 [expr {$west_x + $sram_w + $sram_halo}]
  set gap_x1 [expr {$east_x - $sram_halo}]
  set strip_x0 $west_x
  set strip_x1 [expr {$east_x + $sram_w}]
  if {$row == 0} {
    set strip_y1 [expr {$y - $sram_halo}]
    set strip_y0 [expr {$strip_y1 - $reach}]
    set gap_y0 $strip_y1
    set gap_y1 [expr {$y + $sram_h}]
  } else {
    set strip_y0 [expr {$y + $sram_h + $sram_halo}]
    set strip_y1 [expr {$strip_y0 + $reach}]
    set gap_y0 $y
    set gap_y1 $strip_y0
  }
  lappend regions buffer_$index [list \
    [list $gap_x0 $gap_y0 $gap_x1 $gap_y1] \
    [list $strip_x0 $strip_y0 $strip_x1 $strip_y1]] [list $prefix]
}
