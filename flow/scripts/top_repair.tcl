# ----------------------------------------------------------------------
# top_repair.tcl
# Cell choice and wire estimates for the setup repair after placement
# ----------------------------------------------------------------------

# The flow's repair step after detailed placement does not apply the
# design's list of cells kept out, so it would bring back the low-drive
# and hold cells.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] top_wire_rc.tcl]

# scan_en is left free after the scan swap so that the shift paths get
# hold repair later, but it is held low in func, so its setup into every
# scan flop and clock gate is no path to repair here.
set_false_path -setup -from [get_ports scan_en]
