# ----------------------------------------------------------------------
# layout_image.tcl
# Picture of the routed top with its instances by kind
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------

# Without the graphical interface an instance cannot be given a colour,
# so each kind's outlines are drawn as obstructions on a layer of its
# own, whose colour then marks the kind. This session's database is never
# written. Hardened blocks and macros go by master, the spine's units by
# the name that synthesis kept for their cells; other cells (clock tree,
# port and hold buffers) are left out.
set masters {
  frag_slice         M4
  fakeram*           M7
  droop_temp_sensor  M2
}
set units {
  u_mac_stats        M9
  u_regs             M3
  u_idalloc          M1
  u_alert            M5
  u_merge_*          M6
  u_buffer*          M8
}

# Single cells are far below a pixel, so each unit is drawn as the tiles
# of 6 um in which it has most cells: about seven pixels at the README's
# width, since shapes of under about five pixels are not drawn.
set tile    [expr {round(6.0 * [$block getDefUnits])}]
set tiles   [dict create]
set centres [dict create]
set drawn   [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  set layer  ""
  foreach {pattern name} $masters {
    if {[string match $pattern $master]} {
      set layer $name
    }
  }
  if {$layer ne ""} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    dict incr drawn $layer
    continue
  }
  # the MAC port counters of ECO 1 inside the register block
  if {[string match u_regs/u_mac_stats* [$inst getName]]} {
    set unit u_mac_stats
  } elseif {![regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} {
    continue
  }
  foreach {pattern name} $units {
    if {[string match $pattern $unit]} {
      set key [list [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]]
      dict set tiles $key $name [expr {[dict exists $tiles $key $name] ? [dict get $tiles $key $name] + 1 : 1}]
      dict lappend centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
dict for {key counts} $tiles {
  lassign $key column row
  set layer [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$column * $tile}] [expr {$row * $tile}] \
    [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}]
  dict incr drawn $layer
}

# A unit too small to win a tile (the alert register) gets one tile at
# the middle of its cells.
dict for {layer points} $centres {
  if {[dict exists $drawn $layer]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x - $tile / 2}] [expr {$y - $tile / 2}] \
    [expr {$x + $tile / 2}] [expr {$y + $tile / 2}]
  dict incr drawn $layer
}
dict for {layer count} $drawn {
  puts "layout_image: $count shapes drawn on $layer"
}

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# Wires, pins and the blocks' own obstructions are hidden, so only the
# kinds' outlines and the sensor's keep-out (a placement blockage) show.
set options {}
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/* Misc/Instances/Pins Misc/Instances/Blockages Misc/Instances/Names Tracks/* Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {Blockages/Placement true}
lappend options -display_option {Blockages/Routing true}
lappend options -display_option {Misc/Regions false}

save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
