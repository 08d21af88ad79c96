# ----------------------------------------------------------------------
# top_buffer_chains.tcl
# Buffers that only drive the next buffer of a chain
# ----------------------------------------------------------------------

# Repairs at successive stages each put a slew buffer on the long nets
# between ports and slice pins, and these pile up into chains of small
# buffers a few microns apart (seven on enc_data[242], 140 ps). A buffer
# whose input net is driven by another buffer, has no other load and
# spans less than TOP_CHAIN_SPAN_UM is dropped; the buffer ahead of it
# then drives its loads and the repair that follows sizes it. Hold
# buffers form such chains too, so where the timing is given, only
# buffers on paths with less than that setup slack (ps) are taken.
proc ::top_chain_buffers {span_um {setup_below ""}} {
  set block [ord::get_db_block]
  set span  [expr {round($span_um * [$block getDefUnits])}]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$inst getLocation] x0 y0
    lassign [$driver getLocation] x1 y1
    if {abs($x0 - $x1) + abs($y0 - $y1) >= $span} continue
    if {$setup_below ne ""} {
      set pin [get_pins -quiet [$inst getName]/Y]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack >= $setup_below} continue
    }
    lappend names [$inst getName]
  }
  return $names
}
