# ----------------------------------------------------------------------
# eco_continuous.tcl
# ECO 2: continuous frames in metal on spare cells, and the merges' count
# (design review C9) with added cells
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set db    [ord::get_db]
set block [ord::get_db_block]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 400 "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 401 "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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
    utl::error FLW 402 "ECO: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# Start state, for the check at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
}

# The router's incremental mode starts before the first edit.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# A spare input leaves the tie net that held it low. The net loses its
# wire; a tie cell left with no load keeps its net, so that no cell ends
# up with no connection at all, which sign-off counts as removed (a first
# run destroyed 17 such nets).
proc join_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
    }
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# An output pin takes over a net from its old driver.
proc move_driver {old_inst old_pin new_inst new_pin} {
  set net [pin_net $old_inst $old_pin]
  [$old_inst findITerm $old_pin] disconnect
  [$new_inst findITerm $new_pin] connect $net
  touch $net
  return $net
}

proc spare {name} {
  set inst [find_inst $name]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 403 "ECO: $name is not a placed spare cell"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      utl::error FLW 404 "ECO: spare cell $name is already in use"
    }
  }
  return $inst
}

# ----------------------------------------------------------------------
# Inputs of the new register
# ----------------------------------------------------------------------

# Byte 1's write enable and its complement: the OR3 of the write-enable
# terms that reads the staged CONFIG select and write_strobe[1], and the
# inverter after it, which feed the sensor enable's next state.
set config_n [pin_net [register_named u_regs/staged_config] QN]
set strobe_n [pin_net [register_named {u_regs/write_strobe[1]}] QN]
set enable_n ""
foreach iterm [$config_n getITerms] {
  set inst [$iterm getInst]
  if {![string match OR3* [master_of $inst]]} continue
  set inputs [lmap pin {A B C} {[pin_net $inst $pin] getName}]
  if {[$strobe_n getName] in $inputs} {
    set enable_n [pin_net $inst Y]
  }
}
if {$enable_n eq ""} {
  utl::error FLW 405 "ECO: no byte-1 write enable beside the staged CONFIG select"
}
set enable ""
foreach iterm [$enable_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
    set enable [pin_net $inst Y]
  }
}
if {$enable eq ""} {
  utl::error FLW 406 "ECO: no inverter of the byte-1 write enable"
}

set data_n [pin_net [register_named {u_regs/write_data[9]}] QN]

# The core reset, high in reset: the sensor enable resets to 1, so the
# single-input term of its next-state gate (AO221 pin C) is that net.
set sensor [register_named u_regs/sensor_enable]
set sensor_next [[pin_net $sensor D] getName]
set reset_high ""
foreach iterm [[$block findNet $sensor_next] getITerms] {
  if {[$iterm isOutputSignal] && [string match AO221* [master_of [$iterm getInst]]]} {
    set reset_high [pin_net [$iterm getInst] C]
  }
}
if {$reset_high eq ""} {
  utl::error FLW 407 "ECO: no reset term in the sensor enable's next state"
}
utl::info FLW 410 "ECO: enable [$enable getName], its complement [$enable_n getName], data [$data_n getName], reset [$reset_high getName]"

# ----------------------------------------------------------------------
# New register and its next state
# ----------------------------------------------------------------------

set group     spare_registers_0
set register  [spare ${group}_SDFHx1_10]
set mux_n     [spare ${group}_AO22x1_7]
set next_gate [spare ${group}_NOR2x1_3]

set continuous_n [new_net eco_continuous_n]
[$register findITerm QN] connect $continuous_n

# t_n = we ? ~wd : ~c, and D = ~reset & ~t_n
set mux_net [new_net eco_continuous_mux_n]
[$mux_n findITerm Y] connect $mux_net
join_input $mux_n A1 $enable
join_input $mux_n A2 $data_n
join_input $mux_n B1 $enable_n
join_input $mux_n B2 $continuous_n

set next_net [new_net eco_continuous_next]
[$next_gate findITerm Y] connect $next_net
join_input $next_gate A $reset_high
join_input $next_gate B $mux_net
join_input $register D $next_net

# ----------------------------------------------------------------------
# Read-back: CONFIG bit 9 and VERSION bit 0
# ----------------------------------------------------------------------

# The address decodes were found by evaluating every net that depends on
# the read address alone in release 2.0's netlist; both are inverted.
set version_n [pin_net [find_inst u_regs/_05317_] Y]
set config_read_n [pin_net [find_inst u_regs/_08287_] Y]

# Each read data register's next value is an AO21 whose single term B
# comes from an inverter; its paths had over 200 ps to spare, where the
# AND term's had 170 (a first trial that ORed at D missed by 88 ps). A
# spare gate takes over that inverter's output with a term added.
proc or_term {bit} {
  set register [register_named "u_regs/s_axi_rdata\[$bit\]"]
  foreach iterm [[pin_net $register D] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {![string match AO21* [master_of $gate]]} {
    utl::error FLW 418 "ECO: read data bit $bit comes from [master_of $gate], not an AO21"
  }
  set term [pin_net $gate B]
  foreach iterm [$term getITerms] {
    if {[$iterm isOutputSignal] && [string match INV* [master_of [$iterm getInst]]] && [llength [$term getITerms]] == 2} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 419 "ECO: no inverter drives the single term of read data bit $bit"
}

# bit 9: B | (address 1 & c) = OAI21(config_n, c_n, ~B)
set inverter [or_term 9]
set read9_gate [spare ${group}_OAI21x1_8]
set term_n [pin_net $inverter A]
move_driver $inverter Y $read9_gate Y
join_input $read9_gate A1 $config_read_n
join_input $read9_gate A2 $continuous_n
join_input $read9_gate B $term_n

# bit 0: B | address 0 = NAND2(~B, version_n)
set inverter [or_term 0]
set read0_gate [spare spare_registers_1_NAND2x1_1]
set term_n [pin_net $inverter A]
move_driver $inverter Y $read0_gate Y
join_input $read0_gate A $term_n
join_input $read0_gate B $version_n

# ----------------------------------------------------------------------
# Buffers: others_holding | continuous
# ----------------------------------------------------------------------

# Each merge flop's QN feeds an inverter whose output reaches exactly the
# two gates of its buffer that read the flag. Those two gates move to a
# NAND2 of the buffer's group, which takes the flag inverted again by the
# group's inverter. The merge's inverter, not the flop, drives the wire to
# the group: a first trial that took the flop's QN there broke the slew
# limit on two of them (351 ps).
set buffer_nets [dict create]
foreach merge {west east} {
  for {set input 0} {$input < 4} {incr input} {
    set flop [register_named "u_merge_$merge/others_holding\[$input\]"]
    set flag_n [pin_net $flop QN]
    set found 0
    foreach iterm [$flag_n getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match INV* [master_of $inst]]} continue
      set flag [pin_net $inst Y]
      set buffers {}
      set readers {}
      foreach load [$flag getITerms] {
        if {![$load isInputSignal]} continue
        if {[regexp {^u_buffer\\\[(\d)\\\]\.u_framebuf/} [[$load getInst] getName] -> k]} {
          lappend buffers $k
          lappend readers $load
        }
      }
      set buffers [lsort -unique $buffers]
      if {[llength $buffers] != 1 || [llength $readers] != 2 || [llength [$flag getITerms]] != 3} {
        utl::error FLW 411 "ECO: the inverter [$inst getName] after $merge flag $input does not feed one buffer alone"
      }
      set k [lindex $buffers 0]
      set inverter [spare spare_buffer_${k}_0_INVx2_5]
      set gate [spare spare_buffer_${k}_0_NAND2x1_1]
      set any [new_net eco_others_any_$k]
      foreach load $readers {
        $load disconnect
        $load connect $any
      }
      touch $flag
      [$gate findITerm Y] connect $any
      join_input $inverter A $flag
      set local_n [new_net eco_others_holding_n_$k]
      [$inverter findITerm Y] connect $local_n
      join_input $gate A $local_n
      dict set buffer_nets $k $gate
      incr found
    }
    if {$found != 1} {
      utl::error FLW 412 "ECO: $found inverters after the $merge flag $input"
    }
  }
}
if {[dict size $buffer_nets] != 8} {
  utl::error FLW 413 "ECO: [dict size $buffer_nets] of 8 buffers found"
}

# ----------------------------------------------------------------------
# Port registers and repeaters along the spine
# ----------------------------------------------------------------------

# Each port's buffers take the bit from a register of the port's own, at
# its merge's group, which takes it inverted from the registers' flop.
# The spine trunk runs at y 160 um through repeaters of the registers'
# group, buffer 1's group and the allocator's group, at most 230 um apart;
# a first trial with no port registers, the trunk reaching buffer 7
# through four repeaters, missed setup by 237 ps, and a second with the
# registers' repeater driving 353 um to the allocator's broke the slew
# limit there (344 ps).
set trunk [new_net eco_continuous_trunk_n]
set trunk_buffer [spare ${group}_BUFx4_9]
join_input $trunk_buffer A $continuous_n
[$trunk_buffer findITerm Y] connect $trunk
set middle_buffer [spare spare_buffer_1_0_BUFx4_9]
set trunk_middle [new_net eco_continuous_trunk_middle_n]
join_input $middle_buffer A $trunk
[$middle_buffer findITerm Y] connect $trunk_middle
set east_buffer [spare spare_allocator_0_BUFx4_9]
set trunk_east [new_net eco_continuous_trunk_east_n]
join_input $east_buffer A $trunk_middle
[$east_buffer findITerm Y] connect $trunk_east

set port_registers {}
foreach port {0 1} port_group {spare_merge_west_0 spare_merge_east_0} source [list $trunk_middle $trunk_east] {
  set port_register [spare ${port_group}_SDFHx1_10]
  set inverter [spare ${port_group}_INVx2_5]
  set repeater [spare ${port_group}_BUFx4_9]
  join_input $inverter A $source
  set next [new_net eco_continuous_port_${port}_next]
  [$inverter findITerm Y] connect $next
  join_input $port_register D $next
  set port_n [new_net eco_continuous_port_${port}_n]
  [$port_register findITerm QN] connect $port_n
  join_input $repeater A $port_n
  set port_net [new_net eco_continuous_port_${port}_buffers_n]
  [$repeater findITerm Y] connect $port_net
  for {set k [expr {4 * $port}]} {$k < 4 * $port + 4} {incr k} {
    join_input [dict get $buffer_nets $k] B $port_net
  }
  lappend port_registers $port_register
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Each new register joins a chain at a flop on its own clock leaf, so
# that the shift path between them has no skew: after that flop, ahead of
# the chain's next element. Its scan enable is that flop's.
proc splice {register} {
  set leaf [pin_net $register CLK]
  set best ""
  set best_distance 1e18
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] || ![string match SDF* [master_of $inst]]} continue
    set output [pin_net $inst QN]
    set next ""
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {($pin eq "SI" && [string match SDF* [master_of $load_inst]])
          || ([regexp {^(BUF|HB)} [master_of $load_inst]] && [string match hold* [$load_inst getName]])} {
        set next $load
      }
    }
    if {$next eq ""} continue
    set d [distance [centre $inst] [centre $register]]
    if {$d < $best_distance} {
      set best [list $inst $next]
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 414 "ECO: no chain link on the clock leaf of [$register getName]"
  }
  lassign $best previous next
  join_input $register SI [pin_net $previous QN]
  join_input $register SE [pin_net $previous SE]
  touch [$next getNet]
  $next disconnect
  $next connect [pin_net $register QN]
  utl::info FLW 415 "ECO: [$register getName] after [$previous getName] in its chain, ahead of [[$next getInst] getName]/[[$next getMTerm] getName]"
}

foreach new_register [concat [list $register] $port_registers] {
  splice $new_register
}

# ----------------------------------------------------------------------
# Merges: a credit that no buffer takes reserves no slot (design review C9)
# ----------------------------------------------------------------------

# With the bit set, a credit in a hand-over with no buffer to follow,
# kill = continuous & handover & (following == 0), neither sets the
# credit register nor counts in the reserved slots: reserved takes
# reserved_left (reserved - pop - unused) in place of the synthesized
# next state. Synthesis took that count apart into its terms, so the new
# next state is made beside the old one and chosen by kill, bit by bit.
# This part is made with added cells, a miss of the metal-only target:
# four attempts with spare gates failed (ECO plan, section 8).
#
# The nets named here were found by evaluating every net of each merge's
# count on random values of its registers and inputs in release 2.0's
# netlist; each is checked against the kind of gate that drives it.
#   run_n  the core reset term, high in reset
#   ho_n   the hand-over, inverted
#   maj    the borrow into bit 1 of reserved - unused - pop
#   bit0   reserved_left[0] (west) or its complement (east)
#   bit1_n reserved_left[1], inverted
set merge_nets {
  west {run_n u_merge_west/_05342_ ho_n u_merge_west/_05293_ maj u_merge_west/remap27074
        bit0 u_merge_west/_05327_ bit0_inverted 0 bit1_n u_merge_west/remap27075}
  east {run_n u_merge_east/_05374_ ho_n u_merge_east/_05317_ maj u_merge_east/_05428_
        bit0 u_merge_east/_05456_ bit0_inverted 1 bit1_n u_merge_east/_05462_}
}
set expected_masters {run_n INV* ho_n INV* maj MAJ* bit0 XNOR2* bit1_n XOR2*}

set eco_added {}
proc add_cell {name master inputs} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 425 "ECO: cannot add $name ($master)"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  # the output net takes the cell's name with _y, since a netlist holds
  # one name space for both
  set net [new_net ${name}_y]
  [$inst findITerm Y] connect $net
  lappend ::eco_added $inst
  return $net
}

# A register's D pin leaves its net, which stays as the old next state.
proc register_d {register} {
  set iterm [$register findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
  touch $net
  return [list $iterm $net]
}

set c9_anchor [dict create]
foreach merge {west east} port {0 1} {
  set names [dict get $merge_nets $merge]
  set nets [dict create]
  foreach key {run_n ho_n maj bit0 bit1_n} {
    set inst [find_inst [dict get $names $key]]
    if {![string match [dict get $expected_masters $key] [master_of $inst]]} {
      utl::error FLW 420 "ECO: [$inst getName] is a [master_of $inst], not the $key gate"
    }
    dict set nets $key [pin_net $inst Y]
  }
  set follow_n [lmap i {0 1 2 3} {pin_net [register_named "u_merge_$merge/following\[$i\]"] QN}]
  set reserved [lmap i {0 1 2} {register_named "u_merge_$merge/reserved\[$i\]"}]
  set reserved_n [lmap register $reserved {pin_net $register QN}]
  set credit [register_named "u_merge_$merge/credit"]
  set cont_n [$block findNet eco_continuous_port_${port}_n]
  if {$cont_n eq "NULL"} {
    utl::error FLW 421 "ECO: no port $port register net"
  }
  set p eco_c9_${merge}

  # kill and its complement, the hand-over last
  set none      [add_cell ${p}_none AND4x1_ASAP7_75t_R [list A [lindex $follow_n 0] B [lindex $follow_n 1] C [lindex $follow_n 2] D [lindex $follow_n 3]]]
  set running   [add_cell ${p}_running NOR2x1_ASAP7_75t_R [list A $cont_n B [dict get $nets run_n]]]
  set armed_n   [add_cell ${p}_armed_n NAND2x1_ASAP7_75t_R [list A $none B $running]]
  set kill      [add_cell ${p}_kill NOR2x1_ASAP7_75t_R [list A [dict get $nets ho_n] B $armed_n]]
  set kill_n    [add_cell ${p}_kill_n OR2x2_ASAP7_75t_R [list A [dict get $nets ho_n] B $armed_n]]

  # credit register
  lassign [register_d $credit] d_pin d_old
  $d_pin connect [add_cell ${p}_credit AND2x2_ASAP7_75t_R [list A $d_old B $kill_n]]

  # reserved_left
  if {[dict get $names bit0_inverted]} {
    set left0 [add_cell ${p}_left0 INVx1_ASAP7_75t_R [list A [dict get $nets bit0]]]
  } else {
    set left0 [dict get $nets bit0]
  }
  set left1   [add_cell ${p}_left1 INVx1_ASAP7_75t_R [list A [dict get $nets bit1_n]]]
  set borrow2 [add_cell ${p}_borrow2 AND2x2_ASAP7_75t_R [list A [lindex $reserved_n 1] B [dict get $nets maj]]]
  set left2   [add_cell ${p}_left2 XNOR2x1_ASAP7_75t_R [list A [lindex $reserved_n 2] B $borrow2]]

  # reserved[k] = kill ? reserved_left[k] : the synthesized next state
  foreach k {0 1 2} left [list $left0 $left1 $left2] {
    lassign [register_d [lindex $reserved $k]] d_pin d_old
    $d_pin connect [add_cell ${p}_reserved$k AO22x1_ASAP7_75t_R [list A1 $left A2 $kill B1 $d_old B2 $kill_n]]
  }

  # the new cells' place: the middle of the count's registers
  set points [lmap register [concat $reserved [list $credit]] {centre $register}]
  dict set c9_anchor $merge [list [expr {[tcl::mathop::+ {*}[lmap pt $points {lindex $pt 0}]] / 4}] \
                                  [expr {[tcl::mathop::+ {*}[lmap pt $points {lindex $pt 1}]] / 4}]]
  utl::info FLW 424 "ECO: $merge merge count takes reserved_left under kill, credit gated"
}

# Room: filler and decap cells go from a window round each anchor, the
# new cells are legalized there with every other cell locked, and the
# gaps left are filled again.
set window_x [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
set window_y [expr {round(1.62 * [$block getDbUnitsPerMicron])}]
set fillers_out 0
dict for {merge anchor} $c9_anchor {
  lassign $anchor x y
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $x - $window_x || [$box xMin] > $x + $window_x} continue
    if {[$box yMax] < $y - $window_y || [$box yMin] > $y + $window_y} continue
    odb::dbInst_destroy $inst
    incr fillers_out
  }
  # The merges stand in fenced regions: the new cells join the count's.
  set group [[register_named "u_merge_$merge/credit"] getGroup]
  foreach inst $eco_added {
    if {[string match "eco_c9_${merge}_*" [$inst getName]]} {
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -report_file_name $::env(REPORTS_DIR)/6_eco_dpl.json
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
utl::info FLW 426 "ECO: [llength $eco_added] cells added for the merges' count, $fillers_out filler and decap cells taken out round them"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 416 "ECO: [dict size $touched] nets lose their wires"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
global_connect

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

# No start cell may be removed, moved or resized but the fillers taken
# out for the merges' count; no cell is added but its cells and fill.
set changed {}
dict for {name state} $start_cells {
  if {[string match FILLER_* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed "$name (removed)"
  } elseif {[list [master_of $inst] [$inst getLocation] [$inst getOrient]] ne $state} {
    lappend changed "$name ([lindex $state 0] to [master_of $inst])"
  }
}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match FILLER_* [$inst getName]]} continue
  if {[string match eco_c9_* [$inst getName]]} {
    incr added
  } else {
    lappend changed "[$inst getName] (added)"
  }
}
if {[llength $changed]} {
  utl::error FLW 417 "ECO: [llength $changed] cells changed: [join [lrange $changed 0 9] {, }]"
}
utl::info FLW 427 "ECO: $added cells added, no start cell changed but fill"

set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
