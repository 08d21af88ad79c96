# ----------------------------------------------------------------------
# layout_figures.tcl
# Utilization and clock figures of a routed level
# ----------------------------------------------------------------------

# One corner a session, with extracted parasitics and the func SDC; the
# figures are appended to the report, so both corners share one file.
source [file join [file dirname [info script]] ../scripts/handoff_libraries.tcl]
set corner $::env(FIGURES_CORNER)
read_level_libraries $corner $::env(FIGURES_BLOCK_LIBS)
read_db $::env(FIGURES_ODB)

set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FIGURES_SPEF)

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDefUnits]
set report [open $::env(FIGURES_REPORT) a]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Fill, decap and tap cells carry no logic and are left out of the cells.
if {$corner eq "SS"} {
  set cells  0.0
  set count  0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  puts $report [format "%s utilization: core %.1f um2, %d cells %.1f um2, macros %.1f um2, (cells + macros) / core %.1f%%" \
    $design $core_area $count $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Insertion delay is the late rising arrival at the clock pins of the
# level's own flops; hardened blocks and SRAMs are balanced apart and are
# left out. The skew of the timer counts only pairs joined by a path.
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[[[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF"} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    continue
  }
  set times [lsort -real $times]
  puts $report [format "%s clock %s at %s: %d flops, insertion delay %.1f to %.1f ps (spread %.1f), mean %.1f ps" \
    $design $name $corner [llength $times] [lindex $times 0] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -clocks $name -digits 1}
    set skew [regexp -all -inline -line {^\s*-?[0-9.]+\s+(?:setup|hold) skew$} $text]
    puts $report [format "%s clock %s at %s: %s skew of the timer over joined pairs, macros included, %s ps" $design $name $corner $check \
      [string trim [lindex [split [string trim [lindex $skew 0]]] 0]]]
  }
}
close $report
