# ----------------------------------------------------------------------
# top_image.tcl
# Picture of the placed top from its DEF
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(PLACED_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Single cells vanish at a width that keeps the file small, so the spine
# is shown by its placement density. Wires, the grid and the macros'
# obstructions are left out.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Blockages false}
lappend options -display_option {Misc/Instances/Pins false}
lappend options -display_option [list "Heat Maps/Placement Density" true]

save_image -width 1800 {*}$options $::env(PLACED_IMAGE)
