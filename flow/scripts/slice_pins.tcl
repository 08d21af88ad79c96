# ----------------------------------------------------------------------
# slice_pins.tcl
# Slice ports along the south edge, grouped by interface
# ----------------------------------------------------------------------

# All ports lie on the south edge, 35 um or more from either end, in one
# west-to-east order: ingress, control and scan, egress. A mirrored copy
# (MX) keeps every x position, so the same pins serve both rows of the top.
set block      [ord::get_db_block]
set die        [$block getDieArea]
set dbu        [$block getDefUnits]
set end_margin 35.5

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set order [concat \
  [bus in_data 128] [bus in_desc 64] [bus in_bytes 4] in_last in_valid in_ready \
  cfg_enable stall rst_n clk scan_en [bus scan_in 20] [bus scan_out 20] \
  sts_packet sts_fragment sts_drop [bus sts_cause 2] \
  id_req [bus id_dest 5] id_grant [bus id_value 32] \
  out_ready out_valid out_last [bus out_bytes 4] [bus out_data 128]]

# every port exactly once
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach port $ports {
  if {[lsearch -exact $order $port] < 0} {
    utl::error FLW 1 "port $port has no place in the slice pin order"
  }
}
if {[llength $order] != [llength $ports]} {
  utl::error FLW 2 "pin order lists [llength $order] ports, the design has [llength $ports]"
}

# ----------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------

# Neighbours alternate between M3 and M5, each snapped to its own tracks.
set first [expr {[$die xMin] / double($dbu) + $end_margin}]
set last  [expr {[$die xMax] / double($dbu) - $end_margin}]
set pitch [expr {($last - $first) / ([llength $order] - 1)}]
set layers {M3 M5}
set sizes  {{0.018 0.2} {0.024 0.2}}

set index 0
foreach port $order {
  set layer [lindex $layers [expr {$index % 2}]]
  set size  [lindex $sizes  [expr {$index % 2}]]
  set grid  [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set x     [expr {$first + $index * $pitch}]
  set track [lindex $grid [lsearch -bisect -integer $grid [expr {round($x * $dbu)}]]]
  place_pin -pin_name $port -layer $layer -pin_size $size \
    -location [list [expr {$track / double($dbu)}] 0] -force_to_die_boundary
  incr index
}
