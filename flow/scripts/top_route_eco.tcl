# ----------------------------------------------------------------------
# top_route_eco.tcl
# Last timing, slew and capacitance misses mended on the routed top
# ----------------------------------------------------------------------

# Runs after detailed routing. The routed nets are extracted as the final
# report will extract them. Hold buffers that a failing setup path cannot
# carry are taken out, a net still over its slew, capacitance or fanout
# limit gets a repair, and setup that still misses gets a timing repair.
# New and resized cells are legalized with every other cell locked, only
# nets whose pins were added, removed or moved lose their wires, and those
# nets are routed again.

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# Both corners take the one extraction, as the final report does.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
define_process_corner -ext_model_index 0 X

proc ::eco_extract {} {
  set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

::eco_extract

# ----------------------------------------------------------------------
# Constraints against the routed tree
# ----------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which sign-off
# measures on the final layout, so the constraints are read again here as
# after the tree; scan_en stays free, as there.
proc ::eco_func_constraints {} {
  uplevel #0 {
    set ::clock_tree_built 1
    source $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
}
::eco_func_constraints
# ----------------------------------------------------------------------
# Hold buffers that the setup cannot carry
# ----------------------------------------------------------------------

# Hold was repaired before the tree and the routes existed, on estimated
# clock latencies that came out 60 to 100 ps later than extraction gives.
# On the paths from a slice to a port that left chains of ten hold
# buffers where two met hold, and setup then missed by up to 24.5 ps
# (trial route of revision 2). On each path that misses setup at the slow
# corner, hold buffers are taken out from the endpoint back, as long as
# the fast corner's hold slack at that endpoint stays above the margin.
set hold_margin $::env(TOP_ECO_HOLD_MARGIN_PS)
set surplus {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set hold_paths [find_timing_paths -path_delay min -corner fast -to [get_property $path endpoint] -group_path_count 1]
  if {[llength $hold_paths] == 0} {
    continue
  }
  set spare [expr {[get_property [lindex $hold_paths 0] slack] - $hold_margin}]
  set chain {}
  foreach point [lreverse [get_property $path points]] {
    set pin  [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {![string match hold* $name] || [get_property $pin direction] ne "output" || $name in $chain} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 1} {
      lappend chain $name
    }
  }
  foreach name $chain {
    set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    if {$delay > $spare} {
      break
    }
    set spare [expr {$spare - $delay}]
    if {$name ni $surplus} {
      lappend surplus $name
    }
  }
}
utl::info FLW 173 "[llength $surplus] hold buffers on paths that miss setup can go"

proc ::eco_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

lassign [::eco_misses] slew_misses cap_misses fanout_misses
utl::info FLW 170 "routed top: $slew_misses slew, $cap_misses capacitance and $fanout_misses fanout misses"

# Worst setup slack at SS over every path group. find_timing_paths gives
# the worst path of each group, first group first, and the first group can
# be the reset inputs' bound with 800 ps to spare, so the least is taken.
proc ::eco_worst_setup {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
# Sign-off's extraction reads the long wires from the stream ports to the
# slice pins as slower than this one does (trial 9: 152 ps of slew at a
# slice pin against 124, and setup -2.0 ps against +3.4), and flat timing
# reads them slower again, so setup is repaired up to a margin, not only
# where it misses here.
set setup_margin $::env(TOP_ECO_SETUP_MARGIN_PS)
set worst_setup  [::eco_worst_setup]
utl::info FLW 174 [format "routed top: worst setup %.1f ps at SS" $worst_setup]

# In the shift mode the AXI4-Lite outputs are timed on clk, against the
# mean arrival of clk, while their registers sit behind the divider's gate
# and are clocked some 80 ps before that mean at FF, so their hold is
# tighter in shift than in func: +1.2 ps at s_axi_awready on the top alone
# and -2.0 ps in flat timing, whose mean counts the slices' registers too
# (trial 13). They are timed here as in shift: the divided clock goes,
# since with both corners loaded it takes the slow corner's latency up to
# its divider at the fast corner too (which hid these ends in trial 14),
# and the divider's gate then passes clk at each corner's own delays. The
# outputs' shift hold budget takes a pad (config.mk) for the flat mean:
# they are held that much past the mean.
# A general hold repair here resized 1,202 cells and added 554 buffers
# for three ends (trial 12), so the ends that lack hold get buffers of
# their own ahead of their port buffers. The function constraints are
# then read again.
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
delete_generated_clock [get_clocks axi_clk]
# A hold requirement outside is a negative minimum output delay.
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$::env(TOP_ECO_SHIFT_HOLD_PAD_PS)}] -add_delay $axi_outputs
set shift_hold {}
foreach port $axi_outputs {
  set paths [find_timing_paths -path_delay min -corner fast -to $port -group_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack < 2 * $hold_margin} {
    utl::info FLW 176 [format "%s: shift-mode hold %.1f ps at FF" [get_full_name $port] $slack]
  }
  if {$slack < $hold_margin} {
    lappend shift_hold [list [get_full_name $port] [expr {$hold_margin - $slack}]]
  }
}
utl::info FLW 175 "[llength $shift_hold] AXI4-Lite outputs lack shift-mode hold (margin $hold_margin ps): [join [lmap entry $shift_hold {format {%s %.1f ps} {*}$entry}] {, }]"
::eco_func_constraints

# Where TOP_ECO_INPUT_HOLD_PAD_PS is set, the core clock's inputs are held
# that much past the mean as well, for a flat mean that counts registers
# clocked earlier than the top's own. An end that lacks hold gets buffers
# ahead of its register pin, as far as its setup slack at SS carries them.
set input_hold {}
if {[info exists ::env(TOP_ECO_INPUT_HOLD_PAD_PS)]} {
  set core_inputs [get_ports {enc_valid* enc_data* enc_desc* enc_bytes* enc_last* mac_ready* scan_in*}]
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(TOP_ECO_INPUT_HOLD_PAD_PS)}] $core_inputs
  set short 0
  foreach path [find_timing_paths -path_delay min -corner fast -from $core_inputs -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin     [get_property $path endpoint]
    set lacking [expr {$hold_margin - [get_property $path slack]}]
    set setup   [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1] 0] slack]
    set room    [expr {$setup - $setup_margin - 20.0}]
    if {$room < 15.0} {
      incr short
      continue
    }
    lappend input_hold [list [get_full_name $pin] [expr {min($lacking, $room)}]]
  }
  utl::info FLW 177 "[llength $input_hold] register pins behind core inputs lack hold (pad $::env(TOP_ECO_INPUT_HOLD_PAD_PS) ps, margin $hold_margin ps), $short more without setup slack for a buffer"
  ::eco_func_constraints
}

if {[llength $surplus] + $slew_misses + $cap_misses + $fanout_misses + [llength $shift_hold] + [llength $input_hold] > 0
    || $worst_setup < $setup_margin} {

  # ----------------------------------------------------------------------
  # Repair
  # ----------------------------------------------------------------------

  # pins of every net and place of every cell before the repair
  set net_pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  set cell_state [dict create]
  foreach inst [$block getInsts] {
    dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  if {[llength $surplus]} {
    remove_buffers {*}$surplus
  }
  if {$slew_misses + $cap_misses + $fanout_misses > 0} {
    repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_CAP_MARGIN)
  }
  if {[::eco_worst_setup] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -few_cells -skip_cell_moves -skip_placing_again
  }
  # A BUFx2 gives about 15 ps at FF; as many go ahead of the port buffer
  # as the lacking delay needs.
  foreach entry $shift_hold {
    lassign $entry name lacking
    set net    [get_nets -of_objects [get_ports $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set load   [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    for {set count 0} {$count < int(ceil($lacking / 15.0))} {incr count} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
                    -buffer_name shift_hold -net_name shift_hold]
      if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
      }
      set load [get_pins $buffer_name/A]
    }
  }
  foreach entry $input_hold {
    lassign $entry name lacking
    set load [get_pins $name]
    for {set count 0} {$count < int(ceil($lacking / 15.0))} {incr count} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
                    -buffer_name input_hold -net_name input_hold]
      if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
      }
      set load [get_pins $buffer_name/A]
    }
  }

  # New and resized cells are legalized around the others, which stay
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_state $name] && [lindex [dict get $cell_state $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # ----------------------------------------------------------------------
  # Nets to route again
  # ----------------------------------------------------------------------

  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cell_state $name] \
        || [dict get $cell_state $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed_cells $name
    }
  }
  set rerouted 0
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set touched [expr {![dict exists $net_pins [$net getName]] \
      || [dict get $net_pins [$net getName]] ne $pins}]
    if {!$touched} {
      foreach pin $pins {
        if {[lindex $pin 0] in $changed_cells} {
          set touched 1
          break
        }
      }
    }
    if {!$touched} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  utl::info FLW 171 "[llength $changed_cells] cells added or changed, $rerouted nets to route again"

  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

  # ----------------------------------------------------------------------
  # Result
  # ----------------------------------------------------------------------

  ::eco_extract
  lassign [::eco_misses] slew_misses cap_misses fanout_misses
  utl::info FLW 172 "after the repair: $slew_misses slew, $cap_misses capacitance and $fanout_misses fanout misses"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
