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
