# ----------------------------------------------------------------------
# top_rows.tcl
# Placement rows of the spine, around the keep-out, and taps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

# ----------------------------------------------------------------------
# Spine rows
# ----------------------------------------------------------------------

# The top's cells live in the spine only: rows over the slices, in the
# channels and in the margins along the die edges are removed, so the
# channels stay plain.
set row_lo [dbu [expr {$spine_lo + $::env(TOP_ROW_HALO_UM)}]]
set row_hi [dbu [expr {$spine_hi - $::env(TOP_ROW_HALO_UM)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_lo || [$box yMax] > $row_hi} {
    odb::dbRow_destroy $row
  }
}

# No rows in the keep-out or around each SRAM within its halo. A row that
# meets such a box is cut into the parts beside it; parts shorter than
# 2 um are left out. The rows between a pair and its slice row stay:
# without them the stream lanes to a south-row slice ran some 160 um
# from their port to the first cell that could buffer them (run fp2).
#
# On the pin edge the halo is TOP_SRAM_PIN_HALO_UM: with cells 1.08 um
# from the pins, the pin escapes of the read data and the wires that
# pass over the SRAM met in shorts on M5 and M6 (trial routes of
# revision 2).
set pin_halo $::env(TOP_SRAM_PIN_HALO_UM)
set cuts [list $keepout_box]
foreach pair $pairs {
  lassign $pair index column row west_x east_x y
  set y0 [expr {$y - $sram_halo}]
  set y1 [expr {$y + $sram_h + $sram_halo}]
  lappend cuts [list [expr {$west_x - $sram_halo}] $y0 [expr {$west_x + $sram_w + $pin_halo}] $y1]
  lappend cuts [list [expr {$east_x - $pin_halo}] $y0 [expr {$east_x + $sram_w + $sram_halo}] $y1]
}
set shortest [dbu 2.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    if {[$box yMax] > [dbu $y0] && [$box yMin] < [dbu $y1] && [$box xMax] > [dbu $x0] && [$box xMin] < [dbu $x1]} {
      lappend spans [list [dbu $x0] [dbu $x1]]
    }
  }
  if {![llength $spans]} {
    continue
  }
  set site   [$row getSite]
  set step   [$row getSpacing]
  set name   [$row getName]
  set orient [$row getOrient]
  set x0     [$box xMin]
  set x1     [$box xMax]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  set start $x0
  set part  0
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $x1 $x1]]] {
    lassign $span cut_x0 cut_x1
    set end [expr {$x0 + (($cut_x0 - $x0) / $step) * $step}]
    if {$end - $start >= $shortest} {
      odb::dbRow_create $block ${name}_$part $site $start $y $orient HORIZONTAL [expr {($end - $start) / $step}] $step
      incr part
    }
    set start [expr {max($start, $x0 + int(ceil(($cut_x1 - $x0) / double($step))) * $step)}]
  }
}

utl::info FLW 105 [format "%d spine rows from %.3f to %.3f um" \
  [llength [$block getRows]] [um $row_lo] [um $row_hi]]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# The kit asks for a tap within 30 um along each well; 25 um leaves room.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(TOP_ROW_HALO_UM) \
  -halo_width_y $::env(TOP_ROW_HALO_UM)
