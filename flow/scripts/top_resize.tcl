# ----------------------------------------------------------------------
# top_resize.tcl
# Fresh buffering of the top after global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_wire_rc.tcl]

# Timing-driven global placement leaves the buffers of each of its
# repairs, and on the identifier broadcast to the slices they piled up
# into chains of twenty. They are all removed here, the ports get their
# buffers back, and the flow's repair that follows buffers every net anew.
remove_buffers
buffer_ports
