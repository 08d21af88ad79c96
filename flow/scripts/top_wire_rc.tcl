# ----------------------------------------------------------------------
# top_wire_rc.tcl
# Wire estimates of the top on its upper routing layers
# ----------------------------------------------------------------------

# Over the slices only M7 and the open M6 bands are free, and most of the
# top's wire length crosses them, so signal estimates take M6 and M7 in
# place of the platform's average of all layers.
set_wire_rc -signal -layers {M6 M7}
