# ----------------------------------------------------------------------
# layout_image.tcl
# Picture of a routed level from its DEF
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

# The top's own routing layers and the macros' outlines; the lower layers
# and the grid would hide them at this size.
set options {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Pins false}

save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
