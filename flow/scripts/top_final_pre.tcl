# ----------------------------------------------------------------------
# top_final_pre.tcl
# Grid layer resistance before the final report
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops extraction and
# drop analysis; these are the kit's values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
