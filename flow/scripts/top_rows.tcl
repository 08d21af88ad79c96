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

# Rows that cross the keep-out are split into a west and an east part.
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $keep_y0] || [$box yMin] >= [dbu $keep_y1]} {
    continue
  }
  set site    [$row getSite]
  set step    [$row getSpacing]
  set name    [$row getName]
  set orient  [$row getOrient]
  set x0      [$box xMin]
  set x1      [$box xMax]
  set y       [$box yMin]
  set west    [expr {([dbu $keep_x0] - $x0) / $step}]
  set east_x  [expr {$x0 + int(ceil(([dbu $keep_x1] - $x0) / double($step))) * $step}]
  set east    [expr {($x1 - $east_x) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west $step
  odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $step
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
