# ----------------------------------------------------------------------
# slice_cts_post.tcl
# SRAM clocks hung on the tree, timing repaired on it
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Leaf nets of the ungated tree
# ----------------------------------------------------------------------

# Nets reached from the clock net through tree buffers and inverters
# only, so that no SRAM lands behind a clock gate. A leaf net has at least
# one register or clock gate among its loads.
proc ::slice_leaf_nets {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          dict set leaves [$net getName] $net
        }
      }
    }
    set frontier $next
  }
  return [dict values $leaves]
}

proc ::slice_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------

# Each SRAM gets a buffer of its own, of the same cell as the leaf driver
# nearest its clock pin and fed from the same net, so that it is clocked
# at about the latency of the registers around it.
foreach entry $::slice_sram_clocks {
  lassign $entry inst_name net_name
  set sram [$block findInst $inst_name]
  set pin  [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set nearest  NULL
  set distance 0
  foreach leaf [::slice_leaf_nets [$block findNet $net_name]] {
    set driver [::slice_net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $gap < $distance} {
      set nearest  $driver
      set distance $gap
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 51 "no buffered leaf of $net_name for SRAM $inst_name"
  }

  set suffix [regsub -all {[^A-Za-z0-9]+} $inst_name _]
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$suffix]
  set net    [odb::dbNet_create $block sram_clock_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts post: %s clocked by %s beside %s, %.1f um from its pin" $inst_name \
    [$buffer getName] [$nearest getName] [expr {$distance / double([$block getDefUnits])}]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again now that the tree exists. scan_en stays
# free in the flow, so that the shift paths get hold repair. Its own setup
# is left to the shift mode (10 ns), because it is held low in func.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] slice_stage_timing.tcl]
