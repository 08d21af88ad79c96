# ----------------------------------------------------------------------
# top_pins.tcl
# Top ports by die edge, each over the slices it serves
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

set edge_gap 2.0

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread names evenly from first to last (um), or place them at the
# points given, along one edge, each on the nearest track of its layer
# that no other pin of that edge holds.
proc spread {names layer edge first last {points {}}} {
  global used_tracks
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "west"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set count [llength $names]
  set step  [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set die   [$block getDieArea]
  set index 0
  foreach name $names {
    if {[llength $points]} {
      set target [expr {round([lindex $points $index] * $dbu)}]
    } else {
      set target [expr {round(($first + $index * $step) * $dbu)}]
    }
    set nearest [expr {max(0, [lsearch -bisect -integer $tracks $target])}]
    if {$nearest + 1 < [llength $tracks] &&
        [lindex $tracks [expr {$nearest + 1}]] - $target < $target - [lindex $tracks $nearest]} {
      incr nearest
    }
    for {set offset 0} {$offset < [llength $tracks]} {incr offset} {
      set choice [expr {$nearest + ($offset % 2 ? ($offset + 1) / 2 : -$offset / 2)}]
      if {$choice >= 0 && $choice < [llength $tracks] && ![info exists used_tracks($edge,$choice)]} {
        break
      }
    }
    set used_tracks($edge,$choice) $name
    set track [lindex $tracks $choice]
    set along [expr {$track / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
    }
    if {$edge eq "west"} {
      set size [list 0.4 $width]
    } else {
      set size [list $width 0.4]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Scan chains of a slice, from its abstract, and of the top's own logic
set slice_chains 0
foreach mterm [$slice_master getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} {
    incr slice_chains
  }
}
set top_chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr top_chains
  }
}
set top_chains [expr {$top_chains - $slice_count * $slice_chains}]

# The lanes of other, inserted into lanes where they land over the point
# at offset (um) of a span from first to last.
proc insert_at {lanes other offset first last} {
  set at [expr {round([llength $lanes] * ($offset - $first) / ($last - $first) - [llength $other] / 2.0)}]
  set at [expr {max(0, min([llength $lanes], $at))}]
  return [concat [lrange $lanes 0 [expr {$at - 1}]] $other [lrange $lanes $at end]]
}

set scan_out_span [pin_span $slice_master {scan_out\[*\]}]
set scan_out_offset [expr {([lindex $scan_out_span 0] + [lindex $scan_out_span 1]) / 2.0}]

# Slices of each column, north row first
set column_slices [lrepeat $column_count {}]
foreach place [lsort -integer -index 3 $slice_places] {
  lassign $place index inst column row
  lset column_slices $column [concat [lindex $column_slices $column] $index]
}

# Port bit that serves a slice pin of the given slice
proc port_bit {pin index slice_chains} {
  if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
    return "scan_in\[[expr {$slice_chains * $index + $chain}]\]"
  }
  regexp {^in_(\w+?)(?:\[(\d+)\])?$} $pin -> field offset
  switch $field {
    data    { set width 128 }
    desc    { set width 64 }
    bytes   { set width 4 }
    default { set width 1 }
  }
  return "enc_$field\[[expr {$width * $index + ($offset eq "" ? 0 : $offset)}]\]"
}

# ----------------------------------------------------------------------
# North edge: encapsulation streams and scan inputs
# ----------------------------------------------------------------------

# The slice pins that the north edge feeds, west to east. The lanes of
# the two slices of a column alternate in this order and are spread
# 10 um beyond those pins, so the wires that come down over the north
# row on M7 keep that order and cross nothing.
set fed {}
foreach mterm [$slice_master getMTerms] {
  set name [$mterm getName]
  if {[string match {in_*} $name] || [string match {scan_in\[*\]} $name]} {
    set box [[lindex [$mterm getMPins] 0] getBBox]
    lappend fed [list $name [expr {[$box xMin] + [$box xMax]}]]
  }
}
set fed [lmap entry [lsort -integer -index 1 $fed] {lindex $entry 0}]
set stream_span [list Inf -Inf]
foreach pattern {{in_*} {scan_in\[*\]}} {
  lassign [pin_span $slice_master $pattern] low high
  set stream_span [list [expr {min([lindex $stream_span 0], $low)}] [expr {max([lindex $stream_span 1], $high)}]]
}
for {set column 0} {$column < $column_count} {incr column} {
  set lanes {}
  foreach pin $fed {
    foreach index [lindex $column_slices $column] {
      lappend lanes [port_bit $pin $index $slice_chains]
    }
  }
  set x [lindex $column_x $column]
  spread $lanes M7 north [expr {$x + [lindex $stream_span 0] - 10.0}] [expr {$x + [lindex $stream_span 1] + 10.0}]
}

# Clock at the middle of the north edge, the core reset beside it
set middle [expr {$die_w / 2.0}]
spread {clk rst_n} M7 north $middle [expr {$middle + 0.5}]

# The top's own chains are vertical strips of its scan flops, west to
# east, of equal count (top_scan_stitch.tcl). Each chain's scan input
# lies over the middle of its strip, as far as the regions of the units
# foretell it: a unit's flops spread over its region, the others over
# the whole spine.
set bins    [expr {int(ceil($die_w))}]
set density [lrepeat $bins 0.0]
proc spread_flops {count boxes} {
  upvar density density bins bins
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set share [expr {$count * ($x1 - $x0) * ($y1 - $y0) / $area / ($x1 - $x0)}]
    for {set bin [expr {max(0, int(floor($x0)))}]} {$bin < min($bins, int(ceil($x1)))} {incr bin} {
      set width [expr {min($bin + 1, $x1) - max($bin, $x0)}]
      lset density $bin [expr {[lindex $density $bin] + $share * $width}]
    }
  }
}
set counts [dict create]
set others 0
foreach inst [$block getInsts] {
  if {![string match {DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  set name  [$inst getName]
  set owner ""
  foreach {region boxes prefixes} $regions {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set owner $region
      }
    }
  }
  if {$owner eq ""} {
    incr others
  } else {
    dict incr counts $owner
  }
}
foreach {region boxes prefixes} $regions {
  if {[dict exists $counts $region]} {
    spread_flops [dict get $counts $region] $boxes
  }
}
spread_flops $others [list [list $rows_x0 $spine_lo $rows_x1 $spine_hi]]
set flops  [::tcl::mathop::+ {*}$density]
set total  0.0
set points {}
set chain  0
for {set bin 0} {$bin < $bins && $chain < $top_chains} {incr bin} {
  set total [expr {$total + [lindex $density $bin]}]
  while {$chain < $top_chains && $total >= ($chain + 0.5) * $flops / $top_chains} {
    lappend points [expr {$bin + 0.5}]
    incr chain
  }
}
set top_first [expr {$slice_chains * $slice_count}]
spread [bits scan_in $top_first $top_chains] M7 north 0 0 $points
utl::info FLW 124 [format "top scan lanes %d to %d at x %.1f to %.1f um" \
  $top_first [expr {$top_first + $top_chains - 1}] [lindex $points 0] [lindex $points end]]

# ----------------------------------------------------------------------
# South edge: MAC streams and scan outputs
# ----------------------------------------------------------------------

# Each MAC port leaves under its own half, half of its lanes under each
# of the two columns; the scan outputs of a column's slices sit under
# the slices' own scan output pins. The handshake lanes lead the share
# of the column east of the port's own, where its merge lands, so that
# mac_ready, which enables the merge's clock gates, has the shortest way.
foreach port {0 1} {
  set lanes [concat [bits mac_keep [expr {64 * $port}] 64] [bits mac_data [expr {512 * $port}] 512]]
  set half  [expr {[llength $lanes] / 2}]
  set handshake [list "mac_valid\[$port\]" "mac_ready\[$port\]" "mac_last\[$port\]"]
  set shares [list [lrange $lanes 0 [expr {$half - 1}]] [concat $handshake [lrange $lanes $half end]]]
  foreach column [list [expr {2 * $port}] [expr {2 * $port + 1}]] share $shares {
    set scan {}
    for {set chain 0} {$chain < $slice_chains} {incr chain} {
      foreach index [lindex $column_slices $column] {
        lappend scan "scan_out\[[expr {$slice_chains * $index + $chain}]\]"
      }
    }
    set x     [lindex $column_x $column]
    set first [expr {$x + $edge_gap}]
    set last  [expr {$x + $slice_w - $edge_gap}]
    spread [insert_at $share $scan [expr {$x + $scan_out_offset}] $first $last] M7 south $first $last
  }
}

# The top's own scan outputs under the strips of their chains
spread [bits scan_out $top_first $top_chains] M7 south 0 0 $points

# ----------------------------------------------------------------------
# West edge: AXI4-Lite, its reset, the phase and the scan enable
# ----------------------------------------------------------------------

# Within the spine, next to the registers at its west end.
set lanes [concat \
  s_axi_awvalid s_axi_awready [bits s_axi_awaddr 0 12] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 0 32] [bits s_axi_wstrb 0 4] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 0 2] \
  s_axi_arvalid s_axi_arready [bits s_axi_araddr 0 12] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 0 32] [bits s_axi_rresp 0 2] \
  axi_rst_n axi_phase scan_en]
spread $lanes M6 west [expr {$spine_lo + $edge_gap}] [expr {$spine_hi - $edge_gap}]

# ----------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 103 "ports without a place: [lrange $unplaced 0 9]"
}
