# ----------------------------------------------------------------------
# top_wire_rc.tcl
# Wire estimates of the top on its upper routing layers
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Over the slices only M7 and the open M6 bands are free, and most of the
# top's wire length crosses them, so signal estimates take M6 and M7 in
# place of the platform's average of all layers.
set_wire_rc -signal -layers {M6 M7}

# The platform's clock estimate (51 ohm/um) is an average of all layers;
# the tree runs on M4 to M7, of 12 to 20 ohm/um.
set_wire_rc -clock -layer M5

# Settings of the router's own, from the make include
if {[info exists ::env(TOP_ROUTER_TCL)] && $::env(TOP_ROUTER_TCL) ne ""} {
  source $::env(TOP_ROUTER_TCL)
}
