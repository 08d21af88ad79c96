# ----------------------------------------------------------------------
# slice_m6_bands.tcl
# M6 routing blockages that reserve a third for the top
# ----------------------------------------------------------------------

# One band of 3.52 um in each 10.56 um period of the height, the full width
# of the die, between the M6 strap pairs of slice_pdn.tcl.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set layer  [[ord::get_db_tech] findLayer M6]
set period [expr {round(10.56 * $dbu)}]
set band   [expr {round(3.52 * $dbu)}]

for {set start [expr {[$die yMin] + $band}]} {$start + $band <= [$die yMax]} {incr start $period} {
  odb::dbObstruction_create $block $layer [$die xMin] $start [$die xMax] [expr {$start + $band}]
}
