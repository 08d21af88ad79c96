# ----------------------------------------------------------------------
# write_placed_netlist.tcl
# Placed database to Verilog netlists
# ----------------------------------------------------------------------

read_db $::env(PLACED_ODB)

# full netlist, scan chains included
write_verilog $::env(PLACED_NETLIST)

# Functional copy: the ports named in NETLIST_DROP_PORTS (glob patterns)
# are taken off, and the nets behind them stay as internal wires. The
# database on disk is not written back.
if {[info exists ::env(FUNCTIONAL_NETLIST)]} {
  set block   [ord::get_db_block]
  set dropped 0
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(NETLIST_DROP_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr dropped
        break
      }
    }
  }
  if {$dropped == 0} {
    utl::error FLW 40 "no port matches $::env(NETLIST_DROP_PORTS)"
  }
  write_verilog $::env(FUNCTIONAL_NETLIST)
  puts "write_placed_netlist: $dropped ports taken off the functional copy"
}
