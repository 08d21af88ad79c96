# ----------------------------------------------------------------------
# slice_cts_pre.tcl
# SRAM clock pins taken off the clock before the tree
# ----------------------------------------------------------------------

# The tree builder would give the four SRAMs a macro tree of their own,
# clocked well before the registers. Their clock pins are disconnected
# here and hung on the register tree by slice_cts_post.tcl.
set block [ord::get_db_block]
set ::slice_sram_clocks {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 50 "SRAM [$inst getName] has no clock net"
  }
  lappend ::slice_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts pre: [llength $::slice_sram_clocks] SRAM clock pins taken off the clock"
