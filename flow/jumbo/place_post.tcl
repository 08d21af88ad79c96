# ----------------------------------------------------------------------
# place_post.tcl
# Core reset back to the repair, scan chains, spare cells
# ----------------------------------------------------------------------

# Global placement is done, so the core reset's nets go back to the
# repair that follows, ahead of the chains, which join the synchronizer's
# output. Its repairs may have put cells between the synchronizer and
# the nets that place_pre.tcl kept, so every kept signal net is given
# back: no earlier step keeps any other.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 0
    incr released
  }
}
utl::info FLW 148 "core reset: $released nets given back to the repair"

source [file join [file dirname [info script]] .. scripts top_scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
