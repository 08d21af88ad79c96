# ----------------------------------------------------------------------
# slice_macros.tcl
# Four SRAMs upright in two pairs around two logic columns
# ----------------------------------------------------------------------

# West to east: SRAM (MY) | logic column | SRAM (R0) | centre | SRAM (MY) |
# logic column | SRAM (R0). The macro pins lie on the west edge of the
# master, so each pair turns its pins towards its own column. The SRAMs
# stand against the north edge of the core, and the columns and the strip
# below the SRAMs reach the port edge in the south.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  utl::error FLW 10 "expected four fakeram_256x128 instances, found [llength $macros]"
}

# Banks 0 and 1 in the west pair, 2 and 3 in the east pair
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# ----------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------

# The three logic regions (two columns and the centre) get equal widths.
set master     [[lindex $macros 0] getMaster]
set width      [$master getWidth]
set height     [$master getHeight]
set core_left  [$core xMin]
set core_right [$core xMax]
set logic      [expr {(($core_right - $core_left) - 4 * $width) / 3}]

# x on the 0.432 um grid shared by the sites, M3 and M5; y on the 0.048 um
# M4 pitch so that the macro pins sit on M4 tracks.
set x_grid [expr {round(0.432 * $dbu)}]
set y_grid [expr {round(0.048 * $dbu)}]
proc snap {value grid} {
  expr {($value / $grid) * $grid}
}

set top [snap [expr {[$core yMax] - $height}] $y_grid]
set lefts [list \
  $core_left \
  [snap [expr {$core_left + $width + $logic}] $x_grid] \
  [snap [expr {$core_right - 2 * $width - $logic}] $x_grid] \
  [expr {$core_right - $width}]]
set orients {MY R0 MY R0}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

foreach inst $macros left $lefts orient $orients {
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$left / double($dbu)}] [expr {$top / double($dbu)}]] \
    -orientation $orient -exact
  puts [format "macro %-32s %s at %.3f %.3f" [$inst getName] $orient \
    [expr {$left / double($dbu)}] [expr {$top / double($dbu)}]]
}
