# ----------------------------------------------------------------------
# top_resize.tcl
# Fresh buffering of the top after global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_wire_rc.tcl]

# Timing-driven global placement leaves the buffers of each of its
# repairs, and on the identifier broadcast to the slices they piled up
# into chains of twenty. They are all removed here, the ports get their
# buffers back, and the flow's repair that follows buffers every net anew.
# The flow applies the design's list of cells kept out only after this
# script, so it is applied here first, and the port buffers start as the
# small RVT buffer of TOP_PORT_BUFFER, which the repair then sizes.
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
buffer_ports -buffer_cell $::env(TOP_PORT_BUFFER)
