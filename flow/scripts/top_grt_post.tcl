# ----------------------------------------------------------------------
# top_grt_post.tcl
# Buffer chains and slew after the global-route repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_buffer_chains.tcl]

# The flow's repair on global routes adds slew buffers again, so chains
# on paths short of setup are removed once more and timing repaired on
# the new routes. Hold buffers on paths with setup to spare stay.
set chained [::top_chain_buffers $::env(TOP_CHAIN_SPAN_UM) 50.0]
utl::info FLW 150 "[llength $chained] chained buffers removed after global route"
if {[llength $chained]} {
  global_route -start_incremental
  remove_buffers {*}$chained
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Slew and capacitance once more, after the last timing repair. Without
# it a net that repair_timing resized or moved stayed as it was: a 216 um
# net from an INVx11 in the allocator missed the slew limit by 1.9 ps
# after extraction (run top_09). The flow's margins cover the step from
# global-route parasitics to extracted ones.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] top_stage_timing.tcl]
