# ----------------------------------------------------------------------
# config.mk
# Layout flow settings of the release 2.2 top
# ----------------------------------------------------------------------

# Release 2.2 keeps the 16 KB buffer top's floorplan, and the settings below
# are those in which it differs.
include $(dir $(DESIGN_CONFIG))../jumbo/config.mk

# ----------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------

# The sensor's digital pins switch at the core supply, so its views carry
# a VDD pin as their related power pin beside the analog VDDA.
SENSOR_VIEWS = $(REPO_ROOT)/views/droop_temp_sensor_2_2

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# The 16 KB top's fixes, then one M9 VDD strap over the sensor that
# reaches its VDD pin and joins the core VDD straps above and below
export POST_PDN_TCL = $(REPO_ROOT)/flow/release_2_2/pdn_post.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The core reset's logic gates are placed by their logic, with their
# reset inputs cut for global placement alone (place_pre.tcl).
export PRE_GLOBAL_PLACE_TCL  = $(REPO_ROOT)/flow/release_2_2/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(REPO_ROOT)/flow/release_2_2/place_post.tcl

# ----------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------

# The row above the keep-out takes filler cells alone (fill_pre.tcl).
export PRE_FILLCELL_TCL = $(REPO_ROOT)/flow/release_2_2/fill_pre.tcl
