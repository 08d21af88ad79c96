# ----------------------------------------------------------------------
# top_cts_post.tcl
# Constraints re-read against the tree, timing repaired
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Slice clocks
# ----------------------------------------------------------------------

# A slice's registers are clocked its view's clock latency after its clk
# pin (the view's figure at the sharpest edge). The tree builder balances
# them against the top's registers only roughly, so each slice clock gets
# buffers ahead of its pin while its registers come more than half a
# buffer's delay before the mean of the top's registers at SS, moved by
# TOP_SLICE_CLOCK_SKEW_PS. A buffer that left a slice 15 ps late took its
# scan outputs, which go straight to ports, below zero (run top_07).
proc ::top_view_latency {lib_file} {
  set channel [open $lib_file]
  set text    [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"} $text -> values]} {
    utl::error FLW 140 "no max_clock_tree_path in $lib_file"
  }
  return [lindex [split $values ,] 0]
}

proc ::top_mean_register_arrival {} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set view_latency [::top_view_latency [lindex [glob $::env(SLICE_VIEWS)/frag_slice_ss.lib] 0]]
set target       [expr {[::top_mean_register_arrival] - $view_latency + $::env(TOP_SLICE_CLOCK_SKEW_PS)}]
set buffer       [$db findMaster BUFx4_ASAP7_75t_R]

# A buffer ahead of a slice pin adds about 40 ps at SS, so one is added
# while the pin is more than half of that early. At 35 ps, slices 6 and 7
# stayed 33 ps early, 30 to 45 ps before the other six on the routed top,
# and a stream input of slice 7 missed setup by 14.4 ps at sign-off
# (revision 2).
set lead         20.0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "frag_slice"} continue
  set pin    [$inst findITerm clk]
  set name   [$inst getName]/clk
  set suffix [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  lassign [$pin getAvgXY] found pin_x pin_y
  set before [get_property [get_pins $name] arrival_max_rise]
  set stages 0
  set kept   {}
  while {[get_property [get_pins $name] arrival_max_rise] < $target - $lead && $stages < 12} {
    set feed  [$pin getNet]
    set cell  [odb::dbInst_create $block $buffer slice_clock_delay_${suffix}_$stages]
    set net   [odb::dbNet_create $block slice_clock_${suffix}_$stages]
    $net setSigType CLOCK
    $pin disconnect
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $pin connect $net
    $cell setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $cell setPlacementStatus PLACED
    lappend kept $cell $net
    incr stages
    estimate_parasitics -placement
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  utl::info FLW 141 [format "%s: clk pin at %.1f ps, %d delay buffers, now %.1f ps (aim %.1f ps)" \
    [$inst getName] $before $stages [get_property [get_pins $name] arrival_max_rise] $target]
}
detailed_placement

# ----------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again now that the tree exists. scan_en stays
# free in the flow, so that the shift paths get hold repair. Its own setup
# is left to the shift mode (10 ns), because it is held low in func.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] top_buffer_chains.tcl]
set chained [::top_chain_buffers $::env(TOP_CHAIN_SPAN_UM)]
utl::info FLW 142 "[llength $chained] chained buffers removed before repair"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] top_stage_timing.tcl]
