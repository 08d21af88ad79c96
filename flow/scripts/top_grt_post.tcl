# ----------------------------------------------------------------------
# top_grt_post.tcl
# Buffer chains removed after the global-route repair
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

source [file join [file dirname [info script]] top_stage_timing.tcl]
