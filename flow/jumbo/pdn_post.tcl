# ----------------------------------------------------------------------
# pdn_post.tcl
# Release grid fixes, then strap ends at the keep-out
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts top_pdn_post.tcl]

# The spine's M5 straps over the sensor stop at the keep-out, on the first
# rail beyond it. In the taller spine the keep-out's north edge lies 16 nm
# below a VSS rail, so the VSS straps' ends and their rail vias reached
# 7 nm into the keep-out, where the sensor's pin corridor runs, and the
# router left a short and a spacing fault there (trial route of run
# jumbo_03). Strap ends within half a micron of either keep-out edge are
# cut back to that distance, and the via stacks down to the rails in the
# cut part go with their metal pieces, which sign-off otherwise finds cut
# off from the grid.
set margin [dbu 0.5]
set near   [dbu 0.1]
lassign [lmap value $keepout_box {dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
set m5  [[ord::get_db_tech] findLayer M5]
set cut 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set boxes [$swire getWires]
    set gone  [dict create]
    foreach box $boxes {
      if {[dict exists $gone $box] || [$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      if {$x1 <= $keep_x0 || $x0 >= $keep_x1} {
        continue
      }
      set y0 [$box yMin]
      set y1 [$box yMax]
      set new_y0 $y0
      set new_y1 $y1
      if {$y0 >= $keep_y1 - $near && $y0 < $keep_y1 + $margin} {
        set new_y0 [expr {$keep_y1 + $margin}]
      }
      if {$y1 <= $keep_y0 + $near && $y1 > $keep_y0 - $margin} {
        set new_y1 [expr {$keep_y0 - $margin}]
      }
      if {$new_y0 == $y0 && $new_y1 == $y1} {
        continue
      }
      foreach other $boxes {
        if {[dict exists $gone $other] || $other eq $box} {
          continue
        }
        if {![$other isVia] && [[$other getTechLayer] getName] ni {M1 M2 M3 M4}} {
          continue
        }
        if {![$other isVia] && [$other getDX] > [expr {2 * ($x1 - $x0)}]} {
          continue
        }
        if {[$other xMin] < $x0 - $near || [$other xMax] > $x1 + $near} {
          continue
        }
        if {([$other yMin] < $new_y0 && [$other yMax] > $y0) || ([$other yMax] > $new_y1 && [$other yMin] < $y1)} {
          odb::dbSBox_destroy $other
          dict set gone $other 1
        }
      }
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      dict set gone $box 1
      odb::dbSBox_create $swire $m5 $x0 $new_y0 $x1 $new_y1 $type
      incr cut
    }
  }
}
utl::info FLW 151 "$cut spine straps cut back from the keep-out edges"
