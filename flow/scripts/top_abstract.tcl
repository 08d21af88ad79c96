# ----------------------------------------------------------------------
# top_abstract.tcl
# LEF abstract of the routed top with its grid and bumps
# ----------------------------------------------------------------------

# M1 to M7 are blocked over the whole die, since the top routes its
# signals there. M8 and M9 carry only the supply grid, so the abstract
# gives its straps as ports of the supply pins and the bump pins as
# ports of class BUMP, and leaves the rest of both layers open for the
# chip. Signal routing of the top ends at M7 (MAX_ROUTING_LAYER).
read_db $::env(ABSTRACT_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set output $::env(ABSTRACT_LEF)
set grid_layers {M8 M9}

proc lef_rect {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  format "        RECT  %s %s %s %s ;" \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

write_abstract_lef -bloat_occupied_layers $output.full
set handle [open $output.full]
set text   [read $handle]
close $handle
file delete $output.full

# ----------------------------------------------------------------------
# Supply pins: bumps and grid straps
# ----------------------------------------------------------------------

set supply_pins {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set lines [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;"]

  set bumps 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines "    PORT" "      CLASS BUMP ;" "      LAYER [[$box getTechLayer] getName] ;" [lef_rect $box] "    END"
      incr bumps
    }
  }

  set straps [dict create]
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $grid_layers} {
        dict lappend straps $layer [lef_rect $box]
      }
    }
  }
  if {!$bumps || ![dict size $straps]} {
    utl::error FLW 120 "supply pin $name has $bumps bump shapes and no strap on [join $grid_layers { or }]"
  }
  lappend lines "    PORT"
  foreach layer $grid_layers {
    if {[dict exists $straps $layer]} {
      lappend lines "      LAYER $layer ;" {*}[dict get $straps $layer]
    }
  }
  lappend lines "    END" "  END $name"

  set pattern "\n  PIN $name\n.*?\n  END $name\n"
  if {![regsub $pattern $text "\n" text]} {
    utl::error FLW 121 "the abstract has no pin $name to replace"
  }
  lappend supply_pins [join $lines \n]
  utl::info FLW 122 "pin $name: $bumps bump shapes, [llength [concat {*}[dict values $straps]]] straps"
}

# ----------------------------------------------------------------------
# Obstructions on the grid layers
# ----------------------------------------------------------------------

# The whole-die blocks on M8 and M9 give way to the shapes of the blocks
# placed inside (the sensor's supply bars on M8).
foreach layer $grid_layers {
  if {![regsub "\n    LAYER $layer ;\n     RECT \[^\n\]*" $text "" text]} {
    utl::error FLW 123 "the abstract has no whole-die $layer obstruction to open"
  }
}

set inside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach box $shapes {
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer ni $grid_layers} {
      continue
    }
    set rect [$box getBox]
    $transform apply $rect
    dict lappend inside $layer [format "     RECT  %s %s %s %s ;" \
      {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr {$value / double($dbu)} }]]
  }
}

set obstructions {}
foreach layer $grid_layers {
  if {[dict exists $inside $layer]} {
    lappend obstructions "    LAYER $layer ;" {*}[dict get $inside $layer]
  }
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

set name [$block getName]
set obstruction_end "\n  END\nEND $name\n"
if {[string first $obstruction_end $text] < 0} {
  utl::error FLW 124 "the abstract has no obstruction section to extend"
}
set text [string map [list $obstruction_end "\n[join $obstructions \n]\n  END\nEND $name\n"] $text]
regsub "\n  OBS\n" $text "\n[join $supply_pins \n]\n  OBS\n" text
regsub -all "\n\n+" $text "\n" text

set handle [open $output w]
puts -nonewline $handle $text
close $handle
