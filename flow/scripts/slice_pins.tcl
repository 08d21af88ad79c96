# ----------------------------------------------------------------------
# slice_pins.tcl
# Slice ports along the south edge, grouped by interface
# ----------------------------------------------------------------------

# All ports lie on the south edge, 35 um or more from either end, in one
# west-to-east order: control, scan, status and identifier ports below the
# west logic column, then ingress and egress from the centre region on.
# The ingress pins start east of the second SRAM, so that the input
# registers, the checksum tree and the ring writer stay in one region and
# the wide buses do not cross an SRAM, over which only M6 runs east-west.
# A mirrored copy (MX) keeps every x position, so the same pins serve both
# rows of the top.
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

set control [concat \
  cfg_enable stall rst_n scan_en [bus scan_in 20] [bus scan_out 20] \
  sts_packet sts_fragment sts_drop [bus sts_cause 2] \
  id_req [bus id_dest 5] id_grant [bus id_value 32] clk]
set streams [concat \
  [bus in_data 128] [bus in_desc 64] [bus in_bytes 4] in_last in_valid in_ready \
  out_ready out_valid out_last [bus out_bytes 4] [bus out_data 128]]
set order [concat $control $streams]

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

# The SRAMs are not placed yet, so the east edge of the second one is
# found as slice_macros.tcl will place it: the core less four SRAM widths
# is split into three equal logic regions, on the 0.432 um grid.
set core      [$block getCoreArea]
set sram      [[ord::get_db] findMaster fakeram_256x128]
set sram_width [$sram getWidth]
set logic     [expr {(([$core xMax] - [$core xMin]) - 4 * $sram_width) / 3}]
set x_grid    [expr {round(0.432 * $dbu)}]
set centre_x  [expr {(([$core xMin] + $sram_width + $logic) / $x_grid) * $x_grid + $sram_width}]
set halo      1.08

# Each group is spread evenly over its span.
set first      [expr {[$die xMin] / double($dbu) + $end_margin}]
set last       [expr {[$die xMax] / double($dbu) - $end_margin}]
set split      [expr {$centre_x / double($dbu) + $halo}]
set positions  {}
foreach group [list $control $streams] start [list $first $split] end [list [expr {$split - $halo}] $last] {
  set pitch [expr {($end - $start) / ([llength $group] - 1)}]
  for {set index 0} {$index < [llength $group]} {incr index} {
    lappend positions [expr {$start + $index * $pitch}]
  }
}

# Neighbours alternate between M3 and M5, each snapped to its own tracks.
set layers {M3 M5}
set sizes  {{0.018 0.2} {0.024 0.2}}

set index 0
foreach port $order x $positions {
  set layer [lindex $layers [expr {$index % 2}]]
  set size  [lindex $sizes  [expr {$index % 2}]]
  set grid  [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set track [lindex $grid [lsearch -bisect -integer $grid [expr {round($x * $dbu)}]]]
  place_pin -pin_name $port -layer $layer -pin_size $size \
    -location [list [expr {$track / double($dbu)}] 0] -force_to_die_boundary
  incr index
}
puts [format "slice pins: %d control ports from %.2f um, %d stream ports from %.2f to %.2f um" \
  [llength $control] $first [llength $streams] $split $last]
