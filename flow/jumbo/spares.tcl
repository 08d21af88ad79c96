# ----------------------------------------------------------------------
# spares.tcl
# Spare cell groups in the top's logic regions
# ----------------------------------------------------------------------

# Sourced after the scan chains are stitched, so that the spare scan
# flops stay out of them. Each group stands at a fixed point of a unit
# region, on one row, with every data input tied low by the group's own
# tie cell. The cells are FIRM, so legalization and repair place the
# other cells around them.
source [file join [file dirname [info script]] .. scripts top_geometry.tcl]

set group_cells {
  NAND2x1_ASAP7_75t_R  NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R   NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R    INVx2_ASAP7_75t_R
  AO22x1_ASAP7_75t_R   OAI21x1_ASAP7_75t_R
  BUFx4_ASAP7_75t_R
  SDFHx1_ASAP7_75t_R   SDFHx1_ASAP7_75t_R
}
# The spare flops take the core clock, so that no register pin is left
# unclocked; their data, scan input and scan enable are tied low.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 139 "no net on the clk port for the spare flops"
}

set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
if {$tie_master eq "NULL"} {
  utl::error FLW 140 "no tie cell TIELOx1_ASAP7_75t_R"
}

# ----------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------

# Groups a region: two in the wide regions, one in each buffer's gap,
# in the region's largest box. A region with two groups has them at its
# quarter points in y.
set groups_per_region {registers 2 allocator 2 merge_west 2 merge_east 2}
set points {}
set unit_regions {}
foreach {name boxes prefixes} $regions {
  lappend unit_regions $name
}
foreach region [$block getRegions] {
  set name [$region getName]
  if {$name ni $unit_regions} {
    continue
  }
  set largest 0
  foreach box [$region getBoundaries] {
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {$area > $largest} {
      set largest $area
      lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    }
  }
  set count 1
  if {[dict exists $groups_per_region $name]} {
    set count [dict get $groups_per_region $name]
  }
  for {set k 0} {$k < $count} {incr k} {
    set y [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / $count}]
    lappend points [list $name $k [expr {($x0 + $x1) / 2.0}] $y $x0 $x1]
  }
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# A fixed instance's box, or none for one that legalization may move
proc fixed_box {inst} {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    return {}
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Hooks are sourced inside a procedure, so the list is global by name
set ::spare_fixed {}
foreach inst [$block getInsts] {
  set box [fixed_box $inst]
  if {$box ne {}} {
    lappend ::spare_fixed $box
  }
}

proc overlaps_fixed {x0 y0 x1 y1} {
  foreach box $::spare_fixed {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

set placed 0
foreach point $points {
  lassign $point name k x y x0 x1
  set prefix "spare_${name}_${k}"

  # Row that holds the point
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] && [dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    utl::error FLW 141 "no row under the spare group $prefix at ($x, $y)"
  }
  set row_box  [$row getBBox]
  set site_w   [[$row getSite] getWidth]
  set row_y    [$row_box yMin]
  set orient   [$row getOrient]
  set origin_x [$row_box xMin]

  # Masters of the group, the tie cell first, and their total width
  set masters [list $tie_master]
  foreach cell $group_cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 142 "no master $cell for the spare cells"
    }
    lappend masters $master
  }
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }

  # First free span on the row from the point, walking east then west
  set height [[lindex $masters 0] getHeight]
  set start  [expr {$origin_x + (([dbu $x] - $width / 2 - $origin_x) / $site_w) * $site_w}]
  set found  ""
  for {set step 0} {$step < 400} {incr step} {
    foreach try [list [expr {$start + $step * $site_w}] [expr {$start - $step * $site_w}]] {
      if {$try >= [dbu $x0] && $try + $width <= [dbu $x1] && $try + $width <= [$row_box xMax] && $try >= $origin_x
          && ![overlaps_fixed $try $row_y [expr {$try + $width}] [expr {$row_y + $height}]]} {
        set found $try
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 143 "no free span for the spare group $prefix"
  }

  # Cells, their inputs on the tie net
  set tie_net [odb::dbNet_create $block "${prefix}_tie"]
  set cursor $found
  set index 0
  foreach master $masters {
    if {$index == 0} {
      set inst_name "${prefix}_tielo"
    } else {
      set inst_name "${prefix}_[string map {_ASAP7_75t_R {}} [$master getName]]_$index"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$index == 0 && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {$index > 0 && [$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } elseif {$index > 0 && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    lappend ::spare_fixed [list $cursor $row_y [expr {$cursor + [$master getWidth]}] [expr {$row_y + $height}]]
    set cursor [expr {$cursor + [$master getWidth]}]
    incr index
    incr placed
  }
  utl::info FLW 144 [format "spare group %s at (%.3f, %.3f), %d cells" $prefix [um $found] [um $row_y] [llength $masters]]
}

utl::info FLW 145 "spare cells: $placed in [llength $points] groups"
