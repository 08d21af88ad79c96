# ----------------------------------------------------------------------
# placed_checks.tcl
# Placed level held to its constraints, macros and supplies
# ----------------------------------------------------------------------

# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or cell, or a supply net that is not connected.
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

foreach vt {RVT LVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

with_output_to_variable messages { read_sdc $::env(PLACED_SDC) }
foreach line [split $messages \n] {
  if {[string match "*not found*" $line]} {
    lappend failures "constraint matches nothing: [string trim $line]"
  }
}
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints:\n$unconstrained"
}

# ----------------------------------------------------------------------
# Macros and cells
# ----------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement} message]} {
  lappend failures "placement is not legal: $message"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net is not connected: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "placed_checks: FAIL $failure"
  }
  exit 1
}
puts "placed_checks: PASS ([llength $macros] macros, supplies VDD and VSS, no unconstrained endpoint)"
