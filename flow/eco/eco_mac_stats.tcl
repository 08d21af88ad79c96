# ----------------------------------------------------------------------
# eco_mac_stats.tcl
# ECO 1: MAC port counters on the routed release top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(ECO_PATCH)
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 300 "ECO: no instance $name in the database"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets of the buffer tree below a root net, with the polarity of each,
# through the start's own buffers and inverters
proc tree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    lappend found [list $net $parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$inst in $::eco_new} continue
      if {[regexp {^(BUF|HB)} $master]} {
        set next [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set next [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } else {
        continue
      }
      if {[lindex $next 0] ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $found
}

# Every start cell and net, for the report at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Nets with a pin on a cell that the start did not have lose their wires
# and are routed again.
proc reroute_new {} {
  set count 0
  global_route -start_incremental
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set touched 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::start_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {!$touched} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  global_route -end_incremental
  return $count
}

proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Start cells whose size, place or orientation differs from the start
proc start_changes {} {
  set changed {}
  dict for {name state} $::start_cells {
    if {[string match FILLER_* $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name (removed)"
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
      lappend changed "$name ([lindex $state 0] [lindex $state 1] to [[$inst getMaster] getName] [$inst getLocation])"
    }
  }
  return $changed
}

proc report_start_changes {step} {
  set changed [start_changes]
  utl::info FLW 327 "ECO: after $step, [llength $changed] start cells changed [join [lrange $changed 0 4] {, }]"
}

# ----------------------------------------------------------------------
# Fillers out
# ----------------------------------------------------------------------

# They go back after the repair, into whatever space is left.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 301 "ECO: $fillers filler and decap cells taken out"

# ----------------------------------------------------------------------
# Nets at the unit's boundary
# ----------------------------------------------------------------------

# A port is joined on the inside of its port buffer, so that the new
# loads sit on the net that the logic already drives or reads.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 302 "ECO: no port $name"
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  } else {
    set driver [driver_of $net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $net
}

proc tie_net {value} {
  set name [expr {$value ? "eco_tie_high" : "eco_tie_low"}]
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net  [odb::dbNet_create $block $name]
    set cell [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "eco_tie_$value"]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend ::eco_new $inst
  }
  return $net
}

proc reference_net {reference} {
  set kind [lindex $reference 0]
  switch -- $kind {
    net {
      set name  [lindex $reference 1]
      set block [ord::get_db_block]
      set net   [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 303 "ECO: [lindex $reference 1]/[lindex $reference 2] drives no net"
      }
      return $net
    }
    port {
      return [port_net [lindex $reference 1]]
    }
    const {
      return [tie_net [lindex $reference 1]]
    }
  }
  utl::error FLW 304 "ECO: unknown reference $reference"
}

# ----------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------

# Registers take their scan twin at once, as in the release's scan
# insertion; their scan input and enable are joined below.
set ::eco_new     {}
set clock_sinks   {}
set scan_flops    {}
set gate_enables  {}
foreach entry $::eco_cells {
  lassign $entry name master pins
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    set master SDFHx${drive}_ASAP7_75t_${flavour}
  } elseif {[regexp {^DFF} $master]} {
    utl::error FLW 305 "ECO: register $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 306 "ECO: $name ($master) could not be made"
  }
  lappend ::eco_new $inst
  foreach pin $pins {
    set pin_name  [lindex $pin 0]
    set reference [lrange $pin 1 end]
    if {[lindex $reference 0] eq "clock"} {
      lappend clock_sinks [$inst findITerm $pin_name]
      continue
    }
    if {[string match ICG* $master] && $pin_name eq "SE"} {
      lappend gate_enables [$inst findITerm SE]
      continue
    }
    [$inst findITerm $pin_name] connect [reference_net $reference]
  }
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
utl::info FLW 307 "ECO: [llength $::eco_cells] cells of the patch, [llength $scan_flops] registers, [llength $clock_sinks] clock pins"

# ----------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------

# Each read data register takes the OR of its old value and the new
# unit's read value. Bit 0 also takes the decode of read_addr equal to 0,
# for the new VERSION.
proc new_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lappend ::eco_new $inst
  return $inst
}

set read_values [dict create]
foreach {bit reference} $::eco_outputs {
  regexp {\[(\d+)\]} $bit -> index
  dict set read_values $index [reference_net $reference]
}

# A register by its RTL name, whatever suffix synthesis gave it
proc register_named {name} {
  set prefix "[db_name $name]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 308 "ECO: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

set zero_inputs {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend zero_inputs [[[register_named "u_regs/read_addr\[$bit\]"] findITerm QN] getNet]
}
set low  [new_cell AND5x1_ASAP7_75t_R eco_version_low]
set high [new_cell AND5x1_ASAP7_75t_R eco_version_high]
set zero [new_cell AND2x2_ASAP7_75t_R eco_version_zero]
foreach pin {A B C D E} net [lrange $zero_inputs 0 4] {
  [$low findITerm $pin] connect $net
}
foreach pin {A B C D E} net [lrange $zero_inputs 5 9] {
  [$high findITerm $pin] connect $net
}
foreach pin {A B} cell [list $low $high] {
  set net [odb::dbNet_create $block "[$cell getName]_y"]
  [$cell findITerm Y] connect $net
  [$zero findITerm $pin] connect $net
}
set version_zero [odb::dbNet_create $block eco_version_zero_y]
[$zero findITerm Y] connect $version_zero

set read_registers {}
for {set bit 0} {$bit < 32} {incr bit} {
  set register [register_named "u_regs/s_axi_rdata\[$bit\]"]
  lappend read_registers $register
  set d   [$register findITerm D]
  set old [$d getNet]
  if {$bit == 0} {
    set gate [new_cell OR3x1_ASAP7_75t_R eco_read_or_$bit]
    [$gate findITerm C] connect $version_zero
  } else {
    set gate [new_cell OR2x2_ASAP7_75t_R eco_read_or_$bit]
  }
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect [dict get $read_values $bit]
  set net [odb::dbNet_create $block "eco_read_value_$bit"]
  $d disconnect
  $d connect $net
  [$gate findITerm Y] connect $net
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The event registers and the gates before them stand beside their
# port's buffers, outside the fenced regions; every other new cell goes
# into the registers region and its group.
set group  [$block findGroup registers]
set region [$group getRegion]
set region_box [lindex [$region getBoundaries] 0]

proc pin_points {inst skip} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![dict exists $skip [$cell getName]]} {
        lappend points [centre $cell]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}

set port_cells [dict create]
foreach inst $::eco_new {
  set name [$inst getName]
  if {[regexp {_event\\\[(\d)\\\]} $name -> port]} {
    dict set port_cells $name $port
    set d [[$inst findITerm D] getNet]
    set queue [list $d]
    while {[llength $queue]} {
      set net    [lindex $queue 0]
      set queue  [lrange $queue 1 end]
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set gate [$driver getInst]
      if {$gate in $::eco_new && ![dict exists $port_cells [$gate getName]]} {
        dict set port_cells [$gate getName] $port
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
  }
}

set port_anchor [dict create]
foreach port {0 1} {
  set points {}
  foreach name [list "mac_valid\[$port\]" "mac_last\[$port\]" "mac_ready\[$port\]"] {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ni $::eco_new} {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set port_anchor $port [list $x $y]
}

# Start positions: the new cells in the region at its read registers, the
# port cells at their port; then each cell moves to the mean of what it
# connects to, a few rounds, new cells included.
set read_points [lmap register $read_registers {centre $register}]
set read_x [expr {[tcl::mathop::+ {*}[lmap point $read_points {lindex $point 0}]] / 32}]
set read_y [expr {[tcl::mathop::+ {*}[lmap point $read_points {lindex $point 1}]] / 32}]
foreach inst $::eco_new {
  set name [$inst getName]
  if {[dict exists $port_cells $name]} {
    lassign [dict get $port_anchor [dict get $port_cells $name]] x y
  } else {
    set x $read_x
    set y $read_y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $::eco_new {
    set name [$inst getName]
    if {[dict exists $port_cells $name]} {
      continue
    }
    set points [pin_points $inst [dict create]]
    if {![llength $points]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set x [expr {max([$region_box xMin] + [dbu 2], min([$region_box xMax] - [dbu 4], $x))}]
    set y [expr {max([$region_box yMin] + [dbu 2], min([$region_box yMax] - [dbu 2], $y))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
  }
}
set in_region 0
foreach inst $::eco_new {
  if {![dict exists $port_cells [$inst getName]]} {
    $group addInst $inst
    incr in_region
  }
}
utl::info FLW 309 "ECO: $in_region new cells in the registers region, [dict size $port_cells] beside the MAC ports"

# ----------------------------------------------------------------------
# Taps on the start's buffer trees
# ----------------------------------------------------------------------

# A new load on a net that drives a buffer tree (the core reset after its
# synchronizer) moves to the tree's net of the same polarity whose driver
# is nearest, so that the root's wire and the existing loads stay as they
# are.
set retapped 0
foreach inst $::eco_new {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getInst] in $::eco_new} continue
    set tree [tree_nets $net]
    if {[llength $tree] < 2} continue
    set best $net
    set best_distance [distance [centre [$driver getInst]] [centre $inst]]
    foreach entry $tree {
      lassign $entry candidate parity
      if {$parity} continue
      set place [centre [[driver_of $candidate] getInst]]
      set d [distance $place [centre $inst]]
      if {$d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
utl::info FLW 323 "ECO: $retapped new loads moved onto nearer nets of buffer trees"

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# Leaf nets of the core clock: nets that reach clk through buffers only
# and clock at least one register directly.
set clock_port_net [[$block findBTerm clk] getNet]
proc reaches_clock {net port_net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match CKBUF* $master] && ![string match HB* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || ![reaches_clock $net $clock_port_net]} {
    continue
  }
  lappend leaves [list $net [centre [[driver_of $net] getInst]]]
}
utl::info FLW 310 "ECO: [llength $leaves] leaf nets of clk"

set taken [dict create]
proc nearest {candidates point taken limit} {
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign $candidate net place
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $limit} {
      continue
    }
    set d [distance $place $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# The event registers sample the MAC ports, so they take the leaf of a
# start register that samples mac_ready of the same port, which the tree
# balanced for the port's budget; the first trial gave them the nearest
# leaf, and wait_event[1] then lacked 24 ps of hold and, once buffered,
# 1 ps of setup.
set leaf_names [dict create]
foreach entry $leaves {
  dict set leaf_names [[lindex $entry 0] getName] 1
}
set port_leaf [dict create]
foreach port {0 1} {
  set queue [list [list [port_net "mac_ready\[$port\]"] 0]]
  set seen  [dict create]
  set best  ""
  set best_distance 1e18
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || $depth > 6} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst in $::eco_new} continue
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        set clock [[$inst findITerm CLK] getNet]
        if {![dict exists $leaf_names [$clock getName]]} continue
        set d [distance [centre $inst] [dict get $port_anchor $port]]
        if {$d < $best_distance} {
          set best $clock
          set best_distance $d
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 328 "ECO: no start register samples mac_ready\[$port\] on a leaf of clk"
  }
  dict set port_leaf $port $best
  utl::info FLW 329 "ECO: port $port event registers on [$best getName]"
}

foreach sink $clock_sinks {
  set name [[$sink getInst] getName]
  if {[dict exists $port_cells $name]} {
    set net [dict get $port_leaf [dict get $port_cells $name]]
    $sink connect $net
    dict incr taken [$net getName]
    continue
  }
  set net [nearest $leaves [centre [$sink getInst]] $taken 4]
  if {$net eq ""} {
    utl::error FLW 311 "ECO: no leaf of clk left for [[$sink getInst] getName]"
  }
  $sink connect $net
  dict incr taken [$net getName]
}
utl::info FLW 312 "ECO: [llength $clock_sinks] clock pins on [dict size $taken] leaf nets"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Scan enables on the nearest net of the scan_en tree that has the
# port's polarity and already feeds scan enables
set scan_port_net [[$block findBTerm scan_en] getNet]
set enable_nets {}
foreach entry [tree_nets $scan_port_net] {
  lassign $entry net parity
  if {$parity || $net eq $scan_port_net} continue
  set enables 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [$iterm getInst] ni $::eco_new} {
      incr enables
    }
  }
  if {$enables} {
    lappend enable_nets [list $net [centre [[driver_of $net] getInst]]]
  }
}
utl::info FLW 321 "ECO: [llength $enable_nets] nets of the scan_en tree feed scan enables"
set taken [dict create]
foreach inst $scan_flops {
  lappend gate_enables [$inst findITerm SE]
}
foreach enable $gate_enables {
  set net [nearest $enable_nets [centre [$enable getInst]] $taken 8]
  if {$net eq ""} {
    utl::error FLW 322 "ECO: no net of the scan_en tree left for [[$enable getInst] getName]"
  }
  $enable connect $net
  dict incr taken [$net getName]
}
utl::info FLW 313 "ECO: [llength $gate_enables] scan enables on [dict size $taken] nets of the scan_en tree"

# Chains: each ends at a buffer to its scan_out port; the new registers
# are spliced in ahead of the last register of the chains that end
# nearest. A chain's last register drives a port, so the port skew limit
# holds it to the mean clock arrival, and the new gated registers come
# 70 ps after that mean (a trial of this ECO that ended six chains on
# them failed the limit by 25 ps); the chains keep their start registers
# at both ends.
proc last_register {net} {
  for {set guard 0} {$guard < 100} {incr guard} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 330 "ECO: no register ends the chain at [$net getName]"
}
proc chain_length {net} {
  set length 0
  for {set guard 0} {$guard < 2000} {incr guard} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $length
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $length
    }
    if {$net eq "NULL"} {
      return $length
    }
  }
  utl::error FLW 314 "ECO: a chain does not end"
}

set tails {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  set driver [driver_of [$bterm getNet]]
  if {$driver eq ""} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set tail_net [[$buffer findITerm A] getNet]
  set length [chain_length $tail_net]
  if {$length == 0} continue
  lappend tails [list [$bterm getName] $buffer $length [centre [[driver_of $tail_net] getInst]]]
}
utl::info FLW 315 "ECO: [llength $tails] chains of the top's own registers"

set longest   $::env(SCAN_MAX_LENGTH)
set per_chain $::env(ECO_CHAIN_ADD)

# Each register goes to the nearest chain end that has room, the
# registers furthest from any chain end first
set members [dict create]
set ranked {}
foreach inst $scan_flops {
  set least 1e18
  foreach tail $tails {
    set least [expr {min($least, [distance [lindex $tail 3] [centre $inst]])}]
  }
  lappend ranked [list $least $inst]
}
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  set inst [lindex $entry 1]
  set best ""
  set best_distance 1e18
  foreach tail $tails {
    lassign $tail port buffer length place
    set taken [expr {[dict exists $members $port] ? [llength [dict get $members $port]] : 0}]
    if {$taken >= $per_chain || $length + $taken + 1 > $longest} continue
    set d [distance $place [centre $inst]]
    if {$d < $best_distance} {
      set best $port
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 316 "ECO: no chain left for [$inst getName]"
  }
  dict lappend members $best $inst
}

# Within a chain, from its last register onwards, nearest first
set spliced {}
foreach tail $tails {
  lassign $tail port buffer length place
  if {![dict exists $members $port]} continue
  set remaining [dict get $members $port]
  set order {}
  set here $place
  while {[llength $remaining]} {
    set pick ""
    set pick_distance 1e18
    foreach inst $remaining {
      set d [distance $here [centre $inst]]
      if {$d < $pick_distance} {
        set pick $inst
        set pick_distance $d
      }
    }
    lappend order $pick
    set remaining [lsearch -all -inline -not -exact $remaining $pick]
    set here [centre $pick]
  }
  set input [[last_register [[$buffer findITerm A] getNet]] findITerm SI]
  set previous [$input getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  $input disconnect
  $input connect $previous
  dict set spliced $port [list $length [llength $order]]
}
dict for {port entry} $spliced {
  lassign $entry length added
  utl::info FLW 317 "ECO: $port takes $added registers, [expr {$length + $added}] in all"
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Only the new cells move; every start cell is locked meanwhile.
legalize_new
report_start_changes "legalization"
utl::info FLW 318 "ECO: [llength $::eco_new] new cells legalized"

global_connect

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The new nets are routed as they are, so that every repair below works
# on extracted wires: timed on global routes, the start's own paths read
# hundreds of ps worse than sign-off, and repair went after them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
utl::info FLW 319 "ECO: [reroute_new] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
report_start_changes "routing"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Start cells are kept as they are during every repair, so that repair
# only sizes new cells and adds buffers. The AXI4-Lite output buffers are
# the exception: the mending step puts hold buffers ahead of them.
set axi_buffers [dict create]
foreach bterm [$block getBTerms] {
  if {![string match s_axi_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set driver [driver_of [$bterm getNet]]
  if {$driver ne ""} {
    dict set axi_buffers [[$driver getInst] getName] 1
  }
}
proc keep_start {value} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && ![dict exists $::axi_buffers $name]} {
      $inst setDoNotTouch $value
    }
  }
}

# The release's mending step first: extraction, slew and capacitance,
# setup by sizing, the AXI4-Lite outputs' shift-mode hold. Its setup
# margin is lowered below the start's own least slack in this session
# (12.6 ps at a stream input), since its repair sized start cells on paths
# between that and the release's 15 ps in a trial of this ECO, though they
# were dont-touch.
set ::env(TOP_ECO_SETUP_MARGIN_PS) $::env(ECO_SETUP_MARGIN_PS)
keep_start 1
# Start cells are locked through the mending step, whose legalization
# moved 19 of them by a few sites in a trial of this ECO.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source [file join [file dirname [info script]] .. scripts top_route_eco.tcl]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end \
  > $::env(REPORTS_DIR)/6_eco_setup_mended.rpt
report_start_changes "the mending step"

# Then setup with buffers on the new long nets, and hold, on the
# extraction that the mending step leaves
::eco_extract
::eco_func_constraints
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap -skip_cell_moves
report_start_changes "setup repair"

# Hold is mended at the new registers and clock gates only: a general
# hold repair also buffered start paths below its margin (660 buffers in
# a trial of this ECO, and 5 ps off a stream input's setup). A BUFx2
# gives about 12 ps at FF; as many go ahead of the pin as it lacks.
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -digits 1 \
  -format end > $::env(REPORTS_DIR)/6_eco_hold_before.rpt
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set lacking {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set pins {D SI}
  } elseif {[string match ICG* $master]} {
    set pins {ENA}
  } else {
    continue
  }
  foreach pin $pins {
    set name "[$inst getName]/$pin"
    set paths [find_timing_paths -path_delay min -corner fast -to [get_pins $name] -group_path_count 1]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < $hold_margin} {
      lappend lacking [list $name [expr {$hold_margin - $slack}]]
    }
  }
}
set hold_buffers 0
foreach entry $lacking {
  lassign $entry name missing
  set load [get_pins $name]
  for {set count 0} {$count < int(ceil($missing / 12.0))} {incr count} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
                  -buffer_name eco_hold -net_name eco_hold]
    if {[catch {$buffer getName} buffer_name]} {
      set buffer_name [get_full_name $buffer]
    }
    set load [get_pins $buffer_name/A]
    incr hold_buffers
  }
}
utl::info FLW 325 "ECO: [llength $lacking] new pins lacked hold (margin $hold_margin ps), $hold_buffers buffers"
keep_start 0
legalize_new
report_start_changes "the second legalization"
utl::info FLW 324 "ECO: [reroute_new] nets routed again after the repair"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_repair_drc.rpt -verbose 1
::eco_extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    incr added
  }
}
utl::info FLW 320 "ECO: $added cells added"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end \
  > $::env(REPORTS_DIR)/6_eco_setup_after.rpt

# No start cell may have moved, changed its size or gone
set changed [start_changes]
if {[llength $changed]} {
  utl::error FLW 326 "ECO: [llength $changed] start cells changed: [join [lrange $changed 0 9] {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
