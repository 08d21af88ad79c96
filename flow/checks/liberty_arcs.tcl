# ----------------------------------------------------------------------
# liberty_arcs.tcl
# Timer paths behind a sample of a level's Liberty arcs
# ----------------------------------------------------------------------

# The same inputs as the level's timing view at one corner: the kit's
# libraries, the views of the blocks inside, the routed database with its
# parasitics and the SDC that the view was written from. Ports switch
# with no transition and outputs drive no load outside, so each figure
# stands at the first point of the view's tables.
source [file join [file dirname [info script]] ../scripts/handoff_libraries.tcl]
set corner $::env(ARCS_CORNER)
set sample $::env(ARCS_SAMPLE)
read_level_libraries $corner $::env(ARCS_BLOCK_LIBS)
read_db $::env(ARCS_ODB)

set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARCS_SPEF)

# ----------------------------------------------------------------------
# Sample
# ----------------------------------------------------------------------

# Every port ("all"), or a number of them evenly spaced over the ports
# sorted by name; clock ports are left out
proc spread {names count} {
  set names [lsort -dictionary $names]
  set total [llength $names]
  if {$count eq "all" || $total <= $count} {
    return $names
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $names [expr {$index * $total / $count}]]
  }
  return $picked
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs  [spread [lmap port [all_inputs] { set name [get_full_name $port]; if {$name in $clock_ports} continue; set name }] $sample]
set outputs [spread [lmap port [all_outputs] { get_full_name $port }] $sample]

set report [open $::env(ARCS_REPORT) w]
puts $report "# corner $corner, [llength $inputs] inputs and [llength $outputs] outputs"

proc record {report kind port edge side args} {
  with_output_to_variable text {report_checks {*}$args -path_delay $side -format full -digits 3}
  puts $report "### $kind $port $edge $side"
  puts $report [string trim $text]
}

# ----------------------------------------------------------------------
# Setup and hold of inputs, with the level's derates
# ----------------------------------------------------------------------

foreach port $inputs {
  foreach edge {rise fall} {
    foreach side {max min} {
      record $report input $port $edge $side -${edge}_from [get_ports $port]
    }
  }
}

# ----------------------------------------------------------------------
# Clock to output, without derates
# ----------------------------------------------------------------------

# The view leaves the delay arcs underated, since the level above derates
# every cell arc, the block's own included (write_timing_model).
unset_timing_derate
set_load 0 [get_ports $outputs]
foreach port $outputs {
  foreach edge {rise fall} {
    foreach side {max min} {
      record $report output $port $edge $side -${edge}_to [get_ports $port]
    }
  }
}
close $report
