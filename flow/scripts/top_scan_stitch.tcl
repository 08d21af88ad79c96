# ----------------------------------------------------------------------
# top_scan_stitch.tcl
# Top's own scan chains stitched by location
# ----------------------------------------------------------------------

# Runs after global placement. The top's scan flops are cut into
# TOP_SCAN_CHAINS vertical strips of the spine, of equal count, west to
# east, one chain a strip. A chain runs north along the west half of its
# strip and back south along the east half. Its ports are the lanes that
# follow the slices' own (scan_in and scan_out from 20 x slices on). The
# scan flops have QN only, so each chain inverts at every stage.
set block   [ord::get_db_block]
set chains  $::env(TOP_SCAN_CHAINS)
set longest $::env(SCAN_MAX_LENGTH)

# First top lane: the scan ports beyond the top's own chains belong to
# the slices.
set lanes 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr lanes
  }
}
set first_lane [expr {$lanes - $chains}]

# ----------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count > $chains * $longest} {
  utl::error FLW 130 "$count scan flops do not fit $chains chains of at most $longest"
}

# A synchronizer's first stage may go metastable, so no chain ends on one:
# the shift out of it would be captured straight at the port.
proc first_stage {inst} {
  return [string match {*u_sync?stage1*} [$inst getName]]
}

# Port net behind its port buffer, if one was inserted
proc port_side_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Input pin that drives the scan_out port through its buffer
proc scan_out_load {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set flops   [lsort -integer -index 0 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [lmap entry [concat $north $south] { lindex $entry 2 }]

  # last flop: the nearest one that is no first stage
  set last [expr {[llength $order] - 1}]
  while {[first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  lappend lengths [llength $order]

  # scan_in to the first flop
  set lane     [expr {$first_lane + $chain}]
  set previous [port_side_net "scan_in\[$lane\]"]
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set output   [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # last flop to scan_out, in place of the tie cell that drove it; a port
  # without its own buffer gets one, so that no flop drives a port directly
  set port_name "scan_out\[$lane\]"
  set load [scan_out_load $port_name]
  if {$load eq ""} {
    set port   [$block findBTerm $port_name]
    set old    [$port getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$lane"]
    [$buffer findITerm A] connect $previous
    if {$old ne "NULL"} {
      $port disconnect
    }
    set output [odb::dbNet_create $block "scan_out_$lane"]
    $port connect $output
    [$buffer findITerm Y] connect $output
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    set old [$load getNet]
    $load disconnect
    $load connect $previous
  }
  if {$old eq "NULL"} {
    continue
  }
  if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  } elseif {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

utl::info FLW 131 "scan stitch: $count scan flops in $chains chains of [join $lengths { }] on lanes $first_lane to [expr {$first_lane + $chains - 1}]"
