# ----------------------------------------------------------------------
# top_grt_pre.tcl
# Routing layers and the sensor corridor before global routing
# ----------------------------------------------------------------------

# Over the slices the top has M7 and the open M6 bands only, and the
# spine carries the short nets. Lower layers keep a quarter of their
# tracks for the detailed router, as the platform sets; M6 and M7 are
# left fuller for the long nets that cross the slices.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Sensor pin corridor, before any net is routed
source [file join [file dirname [info script]] top_corridor.tcl]
