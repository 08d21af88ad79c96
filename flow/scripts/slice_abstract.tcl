# ----------------------------------------------------------------------
# slice_abstract.tcl
# LEF abstract of the slice with the M6 bands left open
# ----------------------------------------------------------------------

# Every layer the slice uses is blocked over the whole die, except M6,
# which is blocked only between the reserved bands (the M6 routing
# blockages of the layout), so that the top can route in the bands.
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set output $::env(ABSTRACT_LEF)

write_abstract_lef -bloat_occupied_layers $output.full

# ----------------------------------------------------------------------
# M6 between the bands
# ----------------------------------------------------------------------

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {![llength $bands]} {
  utl::error FLW 40 "the design has no M6 band blockages"
}

set rects {}
set bottom [$die yMin]
foreach band [concat $bands [list [list [$die yMax] [$die yMax]]]] {
  lassign $band low high
  if {$low > $bottom} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
      [expr {$bottom / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$low / double($dbu)}]]
  }
  set bottom $high
}

set handle [open $output.full]
set text   [read $handle]
close $handle
set full_m6 {(    LAYER M6 ;\n)     RECT [^\n]*\n}
if {![regsub $full_m6 $text "\\1[join $rects \n]\n" text]} {
  utl::error FLW 41 "the abstract has no whole-die M6 obstruction to open"
}
set handle [open $output w]
puts -nonewline $handle $text
close $handle
file delete $output.full
