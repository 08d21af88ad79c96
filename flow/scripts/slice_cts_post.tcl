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

# Each SRAM gets a buffer of its own, fed from the net that drives the
# leaf buffer nearest its clock pin, so that it is clocked at about the
# latency of the registers around it. The buffer stands halfway between
# that leaf buffer and the SRAM's pin edge, which splits the wire between
# the tree net and the SRAM's own net. It is strong and kept from repair:
# the SRAM pin and its wire load it with about 30 fF, and a resized copy
# broke the clock slew limit.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
set gap           [expr {round(1.5 * [$block getDefUnits])}]

# Leaf drivers are chosen for every SRAM before any buffer is added, so
# that no SRAM is fed beside another SRAM's buffer.
set feeds {}
foreach entry $::slice_sram_clocks {
  lassign $entry inst_name net_name
  lassign [[[$block findInst $inst_name] findITerm clk] getAvgXY] found pin_x pin_y
  set nearest  NULL
  set distance 0
  foreach leaf [::slice_leaf_nets [$block findNet $net_name]] {
    set driver [::slice_net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $span < $distance} {
      set nearest  $driver
      set distance $span
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 51 "no buffered leaf of $net_name for SRAM $inst_name"
  }
  lappend feeds [list $inst_name $nearest]
}

foreach feed $feeds {
  lassign $feed inst_name nearest
  set sram [$block findInst $inst_name]
  set pin  [$sram findITerm clk]
  set suffix [regsub -all {[^A-Za-z0-9]+} $inst_name _]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$suffix]
  set net    [odb::dbNet_create $block sram_clock_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set edge_x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set edge_x [expr {[$box xMax] + $gap}]
  }
  lassign [$nearest getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($edge_x + $leaf_x) / 2}] [expr {($pin_y + $leaf_y) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  puts [format "cts post: %s clocked by %s, fed beside %s" $inst_name [$buffer getName] [$nearest getName]]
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
