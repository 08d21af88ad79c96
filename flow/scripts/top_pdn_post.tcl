# ----------------------------------------------------------------------
# top_pdn_post.tcl
# Sensor ground, strap ends at the slice edges, bump pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

set m9 [[ord::get_db_tech] findLayer M9]
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1

# M9 shapes of a supply net as {x0 y0 x1 y1} in database units
proc m9_straps {net} {
  set layer [[ord::get_db_tech] findLayer M9]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# ----------------------------------------------------------------------
# Sensor ground
# ----------------------------------------------------------------------

# The grid generator keeps a region's grid apart from the core grid, so
# the VSS straps over the keep-out would float. Each lies in a core VSS
# slot, so the gap to the core strap above and below it is filled with
# M9 of the same width.
set ground [$block findNet VSS]
set swire  [lindex [$ground getSWires] 0]
set straps [m9_straps $ground]
set joined 0
foreach strap $straps {
  lassign $strap x0 y0 x1 y1
  if {$x0 < [dbu $keep_x0] || $x1 > [dbu $keep_x1] || $y0 < [dbu $keep_y0] || $y1 > [dbu $keep_y1]} {
    continue
  }
  set below -1
  set above -1
  foreach other $straps {
    lassign $other other_x0 other_y0 other_x1 other_y1
    if {$other_x0 != $x0 || $other_x1 != $x1} {
      continue
    }
    if {$other_y1 < $y0 && $other_y1 > $below} {
      set below $other_y1
    }
    if {$other_y0 > $y1 && ($above < 0 || $other_y0 < $above)} {
      set above $other_y0
    }
  }
  if {$below < 0 || $above < 0} {
    utl::error FLW 106 "sensor VSS strap at x [um $x0] has no core VSS strap above and below it"
  }
  odb::dbSBox_create $swire $m9 $x0 $below $x1 $y0 STRIPE
  odb::dbSBox_create $swire $m9 $x0 $y1 $x1 $above STRIPE
  incr joined
}
if {$joined == 0} {
  utl::error FLW 107 "no sensor VSS strap found to join to the core ground"
}
utl::info FLW 108 "sensor VSS joined to the core grid by $joined M9 straps"

# ----------------------------------------------------------------------
# Spine straps at the slice edges
# ----------------------------------------------------------------------

# The spine's M5 straps end one row halo short of the slice edges, where
# the rows end too. Ending at the edge, 0.15 um from the slice pins, their
# line ends left about 60 spacing and end-of-line violations beside the
# pins that the router could not clear (trial route of revision 2). The
# grid generator keeps no halo between grids of its own, so the ends are
# cut back here.
set m5        [[ord::get_db_tech] findLayer M5]
set edge_lo   [dbu $spine_lo]
set edge_hi   [dbu $spine_hi]
set edge_gap  [dbu $::env(TOP_ROW_HALO_UM)]
set trimmed   0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      set y0 [$box yMin]
      set y1 [$box yMax]
      set new_y0 [expr {$y0 >= $edge_lo && $y0 < $edge_lo + $edge_gap ? $edge_lo + $edge_gap : $y0}]
      set new_y1 [expr {$y1 <= $edge_hi && $y1 > $edge_hi - $edge_gap ? $edge_hi - $edge_gap : $y1}]
      if {$new_y0 == $y0 && $new_y1 == $y1} {
        continue
      }
      set x0   [$box xMin]
      set x1   [$box xMax]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$new_y1 - $new_y0 > [$m5 getWidth]} {
        odb::dbSBox_create $swire $m5 $x0 $new_y0 $x1 $new_y1 $type
      }
      incr trimmed
    }
  }
}
utl::info FLW 112 "$trimmed spine straps cut back from the slice edges"

# The grid generator also leaves M8 slivers, 0.25 um tall, where an SRAM
# pair's grid meets a slice edge, each with an M5 to M8 stack beside the
# slice pins (trial route of revision 2). The slivers and every shape of
# their stacks go.
set m8      [[ord::get_db_tech] findLayer M8]
set slivers 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set boxes [$swire getWires]
    set gone  [dict create]
    foreach box $boxes {
      if {[dict exists $gone $box]} {
        continue
      }
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getDY] >= [dbu 1.0]} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach other $boxes {
        if {$other eq $box || [dict exists $gone $other]} {
          continue
        }
        if {[$other xMin] >= $x0 && [$other xMax] <= $x1 && [$other yMin] >= $y0 && [$other yMax] <= $y1} {
          if {[$other isVia] || [[$other getTechLayer] getName] in {M6 M7}} {
            odb::dbSBox_destroy $other
            dict set gone $other 1
          }
        }
      }
      odb::dbSBox_destroy $box
      dict set gone $box 1
      incr slivers
    }
  }
}
utl::info FLW 113 "$slivers M8 slivers removed with their stacks"

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# A checkerboard of VDD and VSS bumps, none over the keep-out, and two
# VDDA bumps beside the sensor on the VDDA straps west and east of it.
# Over each slice row the rows stand where they stood in revision 1
# relative to the slices (from three quarters of a pitch beyond the
# spine edge); over the spine an odd number of rows at most a pitch
# apart (or TOP_SPINE_BUMP_ROW_UM apart, where set) fills the span
# between, which puts two rows over each tier of SRAMs and one over the
# middle channel. Each bump becomes pins on the M9
# straps of its net that its pad covers by half their width or more,
# clipped to the pad; the grid generator's pins on the die edge are
# removed, so the bumps are the only feed.
set pitch $::env(TOP_BUMP_PITCH_UM)
set pad   $::env(TOP_BUMP_PAD_UM)

# {y parity}: the VDD bumps of a row are those whose column index has
# the row's parity
set bump_rows {}
set first [expr {0.75 * $pitch}]
for {set k 0} {$spine_hi + $first + $k * $pitch + $pad / 2 <= $die_h} {incr k} {
  lappend bump_rows [list [expr {$spine_hi + $first + $k * $pitch}] [expr {$k % 2}]]
  lappend bump_rows [list [expr {$spine_lo - $first - $k * $pitch}] [expr {$k % 2}]]
}
set span  [expr {$spine_h + 2 * $first}]
set row_limit $pitch
if {[info exists ::env(TOP_SPINE_BUMP_ROW_UM)]} {
  set row_limit $::env(TOP_SPINE_BUMP_ROW_UM)
}
set steps [expr {2 * int(ceil($span / $row_limit / 2.0 - 1e-6))}]
for {set step 1} {$step < $steps} {incr step} {
  lappend bump_rows [list [expr {$spine_lo - $first + $step * $span / $steps}] [expr {$step % 2}]]
}

# Columns: the centred array, and one more as near each die edge as a
# pad fits with 2 um to spare, where that lies a pad and 4 um beyond the
# array. The east pairs of the last column reach past the array's last
# column, and their SRAMs read the highest drop of the spine without it
# (run fp2).
set columns [expr {int(floor(($die_w - $pad) / $pitch / 2.0))}]
set bump_columns {}
for {set column -$columns} {$column < $columns} {incr column} {
  lappend bump_columns [list $column [expr {$die_w / 2.0 + ($column + 0.5) * $pitch}]]
}
set west_x [expr {$pad / 2.0 + 2.0}]
set east_x [expr {$die_w - $pad / 2.0 - 2.0}]
if {[lindex $bump_columns 0 1] - $west_x >= $pad + 4.0} {
  set bump_columns [linsert $bump_columns 0 [list [expr {-$columns - 1}] $west_x]]
}
if {$east_x - [lindex $bump_columns end 1] >= $pad + 4.0} {
  lappend bump_columns [list $columns $east_x]
}

set bumps {}
foreach bump_column $bump_columns {
  lassign $bump_column column x
  foreach bump_row $bump_rows {
    lassign $bump_row y parity
    if {$x + $pad / 2 > $keep_x0 - 2 && $x - $pad / 2 < $keep_x1 + 2 &&
        $y + $pad / 2 > $keep_y0 - 2 && $y - $pad / 2 < $keep_y1 + 2} {
      continue
    }
    lappend bumps [list [expr {($column + $parity) % 2 == 0 ? "VDD" : "VSS"}] $x $y]
  }
}

# The VDDA straps nearest the sensor body on its west and east side
set analog [$block findNet VDDA]
set sensor_middle [expr {$sensor_y + $sensor_h / 2.0}]
set west ""
set east ""
foreach strap [m9_straps $analog] {
  lassign $strap x0 y0 x1 y1
  set x [expr {[um [expr {$x0 + $x1}]] / 2.0}]
  if {[um $x1] < $sensor_x && ($west eq "" || $x > $west)} {
    set west $x
  }
  if {[um $x0] > $sensor_x + $sensor_w && ($east eq "" || $x < $east)} {
    set east $x
  }
}
foreach x [list $west $east] {
  if {$x eq ""} {
    utl::error FLW 113 "no VDDA strap beside the sensor for a bump"
  }
  lappend bumps [list VDDA $x $sensor_middle]
}

set net_straps {}
foreach name {VDD VSS VDDA} {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  dict set net_straps $name [m9_straps $net]
}

set sources [open [file join $::env(RESULTS_DIR) frag_top_bumps.toml] w]
puts $sources "# Bump feed points of frag_top on M9, one a pin shape (x, y in um)"
set count [dict create VDD 0 VSS 0 VDDA 0]
set points [dict create VDD {} VSS {} VDDA {}]
foreach bump $bumps {
  lassign $bump name x y
  set bterm [$block findBTerm $name]
  set pad_x0 [dbu [expr {$x - $pad / 2}]]
  set pad_y0 [dbu [expr {$y - $pad / 2}]]
  set pad_x1 [dbu [expr {$x + $pad / 2}]]
  set pad_y1 [dbu [expr {$y + $pad / 2}]]
  set landed 0
  foreach strap [dict get $net_straps $name] {
    lassign $strap x0 y0 x1 y1
    set pin_x0 [expr {max($x0, $pad_x0)}]
    set pin_y0 [expr {max($y0, $pad_y0)}]
    set pin_x1 [expr {min($x1, $pad_x1)}]
    set pin_y1 [expr {min($y1, $pad_y1)}]
    if {2 * ($pin_x1 - $pin_x0) < $x1 - $x0 || $pin_y1 <= $pin_y0} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 $pin_x0 $pin_y0 $pin_x1 $pin_y1
    $bpin setPlacementStatus FIRM
    dict lappend points $name [format {["M9", %.3f, %.3f]} [um [expr {($pin_x0 + $pin_x1) / 2}]] [um [expr {($pin_y0 + $pin_y1) / 2}]]]
    incr landed
  }
  if {!$landed} {
    utl::error FLW 110 [format "%s bump at (%.1f, %.1f) lands on no %s strap" $name $x $y $name]
  }
  dict incr count $name
}
foreach name {VDD VSS VDDA} {
  puts $sources "sources.$name = \[[join [dict get $points $name] {, }]\]"
}
close $sources
utl::info FLW 111 [format "bumps: %d VDD, %d VSS, %d VDDA at a %.1f um pitch" \
  [dict get $count VDD] [dict get $count VSS] [dict get $count VDDA] $pitch]
