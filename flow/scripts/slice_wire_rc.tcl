# ----------------------------------------------------------------------
# slice_wire_rc.tcl
# Wire estimates of the slice, clock nets on M5
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is an average of all layers;
# the tree is routed on M4 to M6, which have 12 to 20.
set_wire_rc -clock -layer M5
