# ----------------------------------------------------------------------
# fill_pre.tcl
# Row above the keep-out opened for filler cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts top_geometry.tcl]

# place_pre.tcl kept every cell out of the row above the keep-out. Its
# rail pieces over the sensor's pin corridor join the grid only through
# the cells' own rails, so filler cells now close the row: without them
# the row's two tap cells and those pieces were cut off from VSS (grid
# and LVS checks of the second layout of release 2.2).
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [dbu $keep_y1] && [$box yMax] == [dbu [expr {$keep_y1 + $row_height}]] &&
      [$box xMin] >= [dbu $keep_x0] && [$box xMax] <= [dbu $keep_x1]} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened == 0} {
  utl::error FLW 444 "no blockage above the keep-out to open for filler cells"
}
utl::info FLW 445 "$opened blockages above the keep-out opened for filler cells"
