# ----------------------------------------------------------------------
# slice_adder_timing.tcl
# Slice timing through the full adder's CON to SN arcs
# ----------------------------------------------------------------------

set corner   $::env(ADDER_CORNER)
set mode     $::env(ADDER_MODE)
set reports  $::env(ADDER_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set case     ${mode}_${corner}
file mkdir $reports

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}

# The SRAM has a typical view only; the constraints derate it.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------

read_verilog $::env(ADDER_NETLIST)
link_design frag_slice
read_spef $::env(ADDER_SPEF)

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(ADDER_SDC)
set_propagated_clock [all_clocks]

# The SDC picks its port reference from the clock arrivals, so the SPEF
# comes first. It is read again because port loads set after a SPEF are
# only counted from the next read.
read_spef $::env(ADDER_SPEF)

# ----------------------------------------------------------------------
# Derates and uncertainty as applied
# ----------------------------------------------------------------------

# Sign-off asks for 5% on every cell and net, 10% on the SRAM, which has
# only a typical view, and the slice limits for 8 ps of hold and 28 ps of
# setup uncertainty. The session's own SDC is read back against them.
write_sdc $reports/${case}.sdc
set handle [open $reports/${case}.sdc]
set applied {}
foreach line [split [read $handle] \n] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
    dict set applied uncertainty,$check,$clock $value
  }
  if {[regexp {^set_timing_derate (-cell_delay |-net_delay )?-(early|late) (\S+)\s*(.*)$} $line -> type side value object]} {
    set types [expr {$type eq "" ? {cell_delay net_delay} : [string range [string trim $type] 1 end]}]
    regexp {\{([^\}]*)\}} $object -> object
    foreach type $types {
      dict set applied derate,$type,$side,$object $value
    }
  }
}
close $handle

set expected {
  uncertainty,setup,clk                                  28.0
  uncertainty,hold,clk                                   8.0
  derate,cell_delay,early,                               0.95
  derate,cell_delay,late,                                1.05
  derate,net_delay,early,                                0.95
  derate,net_delay,late,                                 1.05
  derate,cell_delay,early,fakeram_256x128/fakeram_256x128 0.90
  derate,cell_delay,late,fakeram_256x128/fakeram_256x128  1.10
}
set missing {}
dict for {key value} $expected {
  if {![dict exists $applied $key] || abs([dict get $applied $key] - $value) > 1e-6} {
    lappend missing "$key $value"
  }
}
if {[llength $missing]} {
  error "adder: constraints not applied as sign-off requires: [join $missing {, }]"
}
puts "adder: $case derates and uncertainty applied ([dict size $expected] settings)"

# ----------------------------------------------------------------------
# Full adder arcs
# ----------------------------------------------------------------------

set adders [get_cells -filter "ref_name =~ FAx1_*"]
if {[llength $adders] == 0} {
  error "adder: no FAx1 instance in the netlist, so the CON to SN arcs cannot be shown"
}

set without_arc {}
foreach adder $adders {
  set name [get_full_name $adder]
  if {[llength [get_timing_edges -from [get_pins $name/CON] -to [get_pins $name/SN]]] == 0} {
    lappend without_arc $name
  }
}

set sample [get_full_name [lindex $adders 0]]
set arcs [open $reports/${case}_arcs.txt w]
puts $arcs "[llength $adders] FAx1 instances, [llength $without_arc] without a CON to SN arc"
puts $arcs "arcs of $sample ([get_property [lindex $adders 0] ref_name]):"
with_output_to_variable text {report_edges -from [get_pins $sample/CON] -to [get_pins $sample/SN]}
puts $arcs $text
close $arcs
if {[llength $without_arc]} {
  error "adder: [llength $without_arc] FAx1 instances have no CON to SN arc, first [lindex $without_arc 0]"
}

# ----------------------------------------------------------------------
# Closest paths through CON and then SN
# ----------------------------------------------------------------------

set check [expr {$corner eq "SS" ? "max" : "min"}]
set kind  [expr {$check eq "max" ? "setup" : "hold"}]

set closest {}
foreach adder $adders {
  set name [get_full_name $adder]
  foreach path [find_timing_paths -path_delay $check -through [get_pins $name/CON] -through [get_pins $name/SN]] {
    set endpoint [get_property $path endpoint]
    lappend closest [list [get_property $path slack] $name \
                       [get_full_name [get_property $path startpoint]] [get_full_name $endpoint] \
                       [get_property $endpoint slack_$check]]
  }
}
if {[llength $closest] == 0} {
  error "adder: no timed path runs through a CON to SN arc"
}
set timed [llength $closest]
set closest [lrange [lsort -real -index 0 $closest] 0 9]

puts [format "adder: %s %s %s closest through CON to SN %.1f ps at %s" $mode $corner $kind \
        [lindex $closest 0 0] [lindex $closest 0 3]]

# ----------------------------------------------------------------------
# Every path group
# ----------------------------------------------------------------------

report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/${case}_paths.txt
report_checks -path_delay $check -group_path_count 1 -endpoint_path_count 1 -digits 1 \
  > $reports/${case}_worst.txt

# The timer's own figures are in seconds
set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
puts [format "adder: %s %s %s worst %.1f ps total %.1f ps" $mode $corner $kind $worst $total]

# ----------------------------------------------------------------------
# Closest paths, with and without the arcs
# ----------------------------------------------------------------------

set paths {}
foreach row $closest {
  set name [lindex $row 1]
  with_output_to_variable text {
    report_checks -path_delay $check -through [get_pins $name/CON] -through [get_pins $name/SN] \
      -fields {slew cap input_pins} -digits 1
  }
  append paths $text
}

# The endpoints are timed again with the CON to SN arcs disabled, so the
# last two slacks differ by what the arcs cost at each endpoint.
set_disable_timing -from CON -to SN [get_lib_cells */FAx1_*]
set table [open $reports/${case}_adders.txt w]
puts $table "$mode $corner $kind, closest paths through CON to SN (ps), $timed of [llength $adders] FAx1 instances timed"
puts $table ""
puts $table [format "%8s %9s %9s  %-8s %-40s %s" path endpoint "no arcs" instance startpoint endpoint]
foreach row $closest {
  lassign $row slack name startpoint endpoint endpoint_slack
  set without [get_property [get_pins $endpoint] slack_$check]
  puts $table [format "%8.1f %9.1f %9.1f  %-8s %-40s %s" $slack $endpoint_slack $without $name $startpoint $endpoint]
}
puts $table ""
puts $table $paths
close $table

# Written last, so that a session that stops early leaves no summary
set summary [open $reports/${case}_summary.txt w]
puts $summary [format "%s %s %s %.1f %.1f" $mode $corner $kind $worst $total]
close $summary
