# ----------------------------------------------------------------------
# config.mk
# Layout flow settings of the 16 KB buffer top
# ----------------------------------------------------------------------

# The release top's settings serve where the floorplans agree; the
# settings below are those in which the derivative differs.
include $(dir $(DESIGN_CONFIG))../top/config.mk

# ----------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------

export SDC_FILE            = $(REPO_ROOT)/constraints/frag_top_jumbo_func.sdc
export TOP_SRAM_MASTER     = fakeram7_256x256

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline derived in the derivative's plan (section 4): the spine grows
# with the 84 um SRAMs from 140 to 215 um, the width stays.
export DIE_AREA            = 0 0 820.0 420.2
export CORE_AREA           = 0 0 820.0 420.2

# ----------------------------------------------------------------------
# Scan and spare cells
# ----------------------------------------------------------------------

# Spare cell groups join after the chains are stitched, so their scan
# flops stay out of them (derivative's plan, section 10).
export POST_GLOBAL_PLACE_TCL = $(REPO_ROOT)/flow/jumbo/place_post.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The core reset's nets stay out of the repairs of timing-driven global
# placement and are buffered afresh after it (place_pre.tcl).
export PRE_GLOBAL_PLACE_TCL = $(REPO_ROOT)/flow/jumbo/place_pre.tcl

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# The release's fixes, and the spine straps cut back from the keep-out
export POST_PDN_TCL = $(REPO_ROOT)/flow/jumbo/pdn_post.tcl

# The spine's bump rows stand no further apart than release 1.1's. At the
# bump pitch the taller spine took nine rows 26 um apart, whose first row
# stood 3.5 um beyond the spine edge where release 1.1's stood 0.6 um, and
# slice 1 read 1.475% of drop on VDD against release 1.1's 1.38% with the
# slices' power alone (run jumbo_05). Eleven rows 21.7 um apart read 1.37%.
export TOP_SPINE_BUMP_ROW_UM = 23.125

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Flat timing counts the input budgets from the mean clock arrival of the
# top's and the slices' registers together, 8.4 ps before the mean of the
# top's registers alone that sign-off and the flow count from, so the
# stream stage of slice 7 and buffer 7's scan inputs held at +1.9 ps at
# sign-off and at -6.4 ps flat (run jumbo_03). The routed top's repair
# (top_route_eco.tcl) holds the core clock's inputs this much past the
# mean, with the hold margin on top.
export TOP_ECO_INPUT_HOLD_PAD_PS = 10
