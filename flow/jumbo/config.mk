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
