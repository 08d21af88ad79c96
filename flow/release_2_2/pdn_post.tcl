# ----------------------------------------------------------------------
# pdn_post.tcl
# Release grid fixes, then the sensor's VDD strap
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. jumbo pdn_post.tcl]

# ----------------------------------------------------------------------
# Sensor core supply
# ----------------------------------------------------------------------

# The grid generator draws only VDDA and VSS over the keep-out, so the
# sensor's VDD bar is reached here. Of the VDDA straps over the bar in
# core VDD slots, the one nearest the sensor's middle gives way, with its
# vias, to an M9 VDD strap between the core VDD straps below and above the
# keep-out and one via onto the bar. The other VDDA straps stay, the two
# that the VDDA bumps land on among them.
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set core_power [$block findNet VDD]
set analog     [$block findNet VDDA]

set sensor_vdd [$sensor findITerm VDD]
if {$sensor_vdd eq "NULL" || [$sensor_vdd getNet] ne $core_power} {
  utl::error FLW 428 "sensor [$sensor getName] has no VDD pin on net VDD"
}
set bar [$sensor_vdd getBBox]
set bar_x0 [$bar xMin]
set bar_y0 [$bar yMin]
set bar_x1 [$bar xMax]
set bar_y1 [$bar yMax]

set core_straps [m9_straps $core_power]
set sensor_middle [dbu [expr {$sensor_x + $sensor_w / 2.0}]]
set chosen ""
foreach strap [m9_straps $analog] {
  lassign $strap x0 y0 x1 y1
  if {$x0 < $bar_x0 || $x1 > $bar_x1} {
    continue
  }
  set below -1
  set above -1
  foreach other $core_straps {
    lassign $other other_x0 other_y0 other_x1 other_y1
    if {$other_x0 != $x0 || $other_x1 != $x1} {
      continue
    }
    if {$other_y1 <= $y0 && $other_y1 > $below} {
      set below $other_y1
    }
    if {$other_y0 >= $y1 && ($above < 0 || $other_y0 < $above)} {
      set above $other_y0
    }
  }
  if {$below < 0 || $above < 0 || $below > $bar_y0 || $above < $bar_y1} {
    continue
  }
  set distance [expr {abs(($x0 + $x1) / 2 - $sensor_middle)}]
  if {$chosen eq "" || $distance < [lindex $chosen 0]} {
    set chosen [list $distance $x0 $x1 $below $above]
  }
}
if {$chosen eq ""} {
  utl::error FLW 429 "no VDDA strap over the sensor's VDD pin lies in a core VDD slot"
}
lassign [lrange $chosen 1 end] x0 x1 below above

# VDDA metal and vias in the slot between the core straps
set removed 0
foreach swire [$analog getSWires] {
  foreach box [$swire getWires] {
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $below || [$box yMax] > $above} {
      continue
    }
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M9"} {
        continue
      }
    } elseif {[$box getTechLayer] ne $m9} {
      continue
    }
    odb::dbSBox_destroy $box
    incr removed
  }
}

# The bar's via is the grid generator's own M8 to M9 array of the same
# size, taken from the block's vias.
set cross_w [expr {$x1 - $x0}]
set cross_h [expr {$bar_y1 - $bar_y0}]
set bar_via ""
foreach via [$block getVias] {
  if {[$via getBottomLayer] ne $m8 || [$via getTopLayer] ne $m9} {
    continue
  }
  set extent [$via getBBox]
  if {[$extent getDX] == $cross_w && [$extent getDY] == $cross_h} {
    set bar_via $via
    break
  }
}
if {$bar_via eq ""} {
  utl::error FLW 430 [format "no M8 to M9 via of %.3f by %.3f um for the sensor's VDD pin" [um $cross_w] [um $cross_h]]
}

set swire [lindex [$core_power getSWires] 0]
odb::dbSBox_create $swire $m9 $x0 $below $x1 $above STRIPE
odb::dbSBox_create $swire $bar_via [expr {($x0 + $x1) / 2}] [expr {($bar_y0 + $bar_y1) / 2}] STRIPE
utl::info FLW 431 [format "sensor VDD joined by an M9 strap at x %.3f um from y %.3f to %.3f um, %d VDDA shapes removed" \
  [um $x0] [um $below] [um $above] $removed]
