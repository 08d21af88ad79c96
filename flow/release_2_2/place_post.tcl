# ----------------------------------------------------------------------
# place_post.tcl
# Core reset gates joined again, then the 16 KB top's steps
# ----------------------------------------------------------------------

# The reset inputs that place_pre.tcl cut for global placement
set block [ord::get_db_block]
if {![info exists ::core_reset_loads] || ![llength $::core_reset_loads]} {
  utl::error FLW 441 "no core reset input was cut before global placement"
}
foreach load $::core_reset_loads {
  lassign $load inst_name pin_name net_name
  set net [$block findNet $net_name]
  $net setDoNotTouch 0
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
  $net setDoNotTouch 1
}
utl::info FLW 442 "core reset: [llength $::core_reset_loads] gate inputs joined again"

source [file join [file dirname [info script]] .. jumbo place_post.tcl]
