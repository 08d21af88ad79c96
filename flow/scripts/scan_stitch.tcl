# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------

# The scan flops are cut into SCAN_CHAINS vertical strips of equal count,
# west to east, one chain a strip. Each chain runs north along the west
# half of its strip and back south along the east half, so that it starts
# and ends near its scan_in and scan_out pins on the south edge. The scan
# flops have QN only, so each chain inverts at every stage; shift tests
# take that into account.
set block   [ord::get_db_block]
set chains  $::env(SCAN_CHAINS)
set longest $::env(SCAN_MAX_LENGTH)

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
set needed [expr {($count + $longest - 1) / $longest}]
if {$needed > $chains} {
  utl::warn FLW 30 "$count scan flops need $needed chains of at most $longest, the slice has $chains"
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

# Input pin that drives the scan_out port
proc scan_out_load {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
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

set flops [lsort -integer -index 0 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [lmap entry [concat $north $south] { lindex $entry 2 }]
  lappend lengths [llength $order]

  # scan_in to the first flop
  set previous [port_side_net "scan_in\[$chain\]"]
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
  set load [scan_out_load "scan_out\[$chain\]"]
  if {$load eq ""} {
    set port   [$block findBTerm "scan_out\[$chain\]"]
    set old    [$port getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    $port disconnect
    set output [odb::dbNet_create $block "scan_out_$chain"]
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

puts "scan stitch: $count scan flops in $chains chains of [join $lengths { }]"
