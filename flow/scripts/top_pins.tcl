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

# Spread names evenly from first to last (um), each on the nearest track
# of its layer, along one edge.
proc spread {names layer edge first last} {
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
    set target [expr {round(($first + $index * $step) * $dbu)}]
    set track  [lindex $tracks [lsearch -bisect -integer $tracks $target]]
    set along  [expr {$track / double($dbu)}]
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

# Span in x (um, from the slice's west edge) of the slice pins that match
proc pin_span {master pattern} {
  set low  Inf
  set high -Inf
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low  [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$low / $dbu}] [expr {$high / $dbu}]]
}

# The lanes of other, inserted into lanes where they land over the point
# at offset (um) of a span from first to last.
proc insert_at {lanes other offset first last} {
  set at [expr {round([llength $lanes] * ($offset - $first) / ($last - $first) - [llength $other] / 2.0)}]
  set at [expr {max(0, min([llength $lanes], $at))}]
  return [concat [lrange $lanes 0 [expr {$at - 1}]] $other [lrange $lanes $at end]]
}

# Stream lanes spread 10 um beyond the slice pins they feed
set stream_span [list [lindex [pin_span $slice_master {in_*}] 0] [lindex [pin_span $slice_master {scan_in\[*\]}] 1]]
set scan_out_span [pin_span $slice_master {scan_out\[*\]}]
set scan_out_offset [expr {([lindex $scan_out_span 0] + [lindex $scan_out_span 1]) / 2.0}]

# Slices of each column, north row first
set column_slices [lrepeat $column_count {}]
foreach place [lsort -integer -index 3 $slice_places] {
  lassign $place index inst column row
  lset column_slices $column [concat [lindex $column_slices $column] $index]
}

# ----------------------------------------------------------------------
# North edge: encapsulation streams and scan inputs
# ----------------------------------------------------------------------

# The lanes of the two slices of a column alternate in the order of the
# slice pins and lie over them, so the wires that come down over the
# north row on M7 keep that order and cross nothing.
for {set column 0} {$column < $column_count} {incr column} {
  set lanes {}
  foreach bit [concat [bits in_data 0 128] [bits in_desc 0 64] [bits in_bytes 0 4] in_last in_valid in_ready] {
    regexp {^in_(\w+?)(?:\[(\d+)\])?$} $bit -> field offset
    foreach index [lindex $column_slices $column] {
      switch $field {
        data   { set width 128 }
        desc   { set width 64 }
        bytes  { set width 4 }
        default { set width 1 }
      }
      set port_bit [expr {$width * $index + ($offset eq "" ? 0 : $offset)}]
      lappend lanes "enc_$field\[$port_bit\]"
    }
  }
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    foreach index [lindex $column_slices $column] {
      lappend lanes "scan_in\[[expr {$slice_chains * $index + $chain}]\]"
    }
  }
  set x [lindex $column_x $column]
  spread $lanes M7 north [expr {$x + [lindex $stream_span 0] - 10.0}] [expr {$x + [lindex $stream_span 1] + 10.0}]
}

# Clock at the middle of the north edge, with the core reset and the
# top's own scan inputs beside it above the middle channel.
set middle   [expr {$die_w / 2.0}]
set top_scan [bits scan_in [expr {$slice_chains * $slice_count}] $top_chains]
set half     [expr {$top_chains / 2}]
spread [concat [lrange $top_scan 0 [expr {$half - 1}]] clk] M7 north [expr {$middle - 4.2}] $middle
spread [concat rst_n [lrange $top_scan $half end]] M7 north [expr {$middle + 0.7}] [expr {$middle + 4.9}]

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

set top_scan [bits scan_out [expr {$slice_chains * $slice_count}] $top_chains]
spread $top_scan M7 south [expr {$middle - 4.9}] [expr {$middle + 4.9}]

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
