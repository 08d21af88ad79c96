# ----------------------------------------------------------------------
# reset_nets.tcl
# Nets of the core reset's distribution
# ----------------------------------------------------------------------

# The synchronizer's output nets, and every net reached from them through
# inverters and buffers alone: the units' own reset inverters and their
# outputs included, up to the first gate of logic
proc core_reset_nets {block} {
  set frontier {}
  foreach inst [$block getInsts] {
    if {![string match {u_core_reset.u_sync.stage2*} [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  if {![llength $frontier]} {
    utl::error FLW 146 "no output net of the core reset synchronizer"
  }
  set nets {}
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$load getMaster] isBlock]} {
        continue
      }
      if {![regexp {^(INV|BUF|CKINV)} [[$load getMaster] getName]]} {
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
  }
  return $nets
}
