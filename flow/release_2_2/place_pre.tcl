# ----------------------------------------------------------------------
# place_pre.tcl
# 16 KB top's regions, core reset out of global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. jumbo place_pre.tcl]

# ----------------------------------------------------------------------
# Core reset gates
# ----------------------------------------------------------------------

# Global placement pulls a gate that takes the core reset from the
# synchronizer's own output towards the synchronizer, away from the
# logic it serves. In the first placement of release 2.2 the gate that
# clears slice 7's stream stage stood 300 um west of the stage, beside
# the synchronizer, and the stage's inputs missed setup by 357 ps after
# detailed placement. The reset inputs of the logic gates on the reset's
# nets are therefore cut for global placement alone, so that each gate
# is placed by its logic, and joined again after it (place_post.tcl).
set ::core_reset_loads {}
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(INV|BUF|CKINV)} [$master getName]]} {
      continue
    }
    lappend ::core_reset_loads [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}
# The nets stay out of the repairs, so each is opened for the cut alone.
foreach load $::core_reset_loads {
  lassign $load inst_name pin_name net_name
  set net [$block findNet $net_name]
  $net setDoNotTouch 0
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
  $net setDoNotTouch 1
}
utl::info FLW 440 "core reset: [llength $::core_reset_loads] gate inputs left out of global placement"

# ----------------------------------------------------------------------
# Row above the keep-out
# ----------------------------------------------------------------------

# The spine's M5 straps stop half a micron short of the keep-out
# (flow/jumbo/pdn_post.tcl), so the VSS rail of the first row above it
# is fed over the keep-out's width only along its own M1 from beyond the
# keep-out's sides. A clock buffer placed there read 2.26% of VSS drop
# against the top's share of 1.5% (first whole run of release 2.2), so
# no cell is placed in that row over the keep-out. Its tap cells, which
# draw no current, stay, and the blockage leaves them out.
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_y0 [dbu $keep_y1]
set band_y1 [dbu [expr {$keep_y1 + $row_height}]]
set fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] > $band_y0 && [$box yMin] < $band_y1 && [$box xMax] > [dbu $keep_x0] && [$box xMin] < [dbu $keep_x1]} {
    lappend fixed [list [$box xMin] [$box xMax]]
  }
}
set from [dbu $keep_x0]
set pieces 0
foreach span [lsort -integer -index 0 $fixed] {
  lassign $span x0 x1
  if {$x0 > $from} {
    odb::dbBlockage_create $block $from $band_y0 $x0 $band_y1
    incr pieces
  }
  set from [expr {max($from, $x1)}]
}
if {$from < [dbu $keep_x1]} {
  odb::dbBlockage_create $block $from $band_y0 [dbu $keep_x1] $band_y1
  incr pieces
}
utl::info FLW 443 [format "no cell above the keep-out from y %.3f to %.3f um: %d blockages beside %d tap cells" \
  $keep_y1 [expr {$keep_y1 + $row_height}] $pieces [llength $fixed]]
