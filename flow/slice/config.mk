# ----------------------------------------------------------------------
# config.mk
# Layout flow settings of the fragmentation slice
# ----------------------------------------------------------------------

REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SCRIPTS   := $(REPO_ROOT)/flow/scripts

# ----------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------

export PLATFORM            = asap7
export DESIGN_NAME         = frag_slice
export DESIGN_NICKNAME     = frag_slice

# The netlist comes from the project's synthesis script (SYNTH_NETLIST_FILES
# on the command line); VERILOG_FILES only names it for the flow's checks.
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(REPO_ROOT)/constraints/frag_slice_func.sdc

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Setup is closed at SS; all three thresholds are loaded, RVT first.
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT

# Setup is repaired at SS and hold at FF, the SRAM view in both.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The sign-off constraints are sourced again after the clock tree, when
# the flow no longer carries SDC_FILE.
export SLICE_SDC           = $(SDC_FILE)

# Clock wires are estimated on M5, the middle of the tree's layers.
export LAYER_PARASITICS_FILE = $(SCRIPTS)/slice_wire_rc.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline derived in the layout document (section 2): 52% utilization
# with the four SRAMs, 1:2, snapped to the 4.32 um row, M4 and M6 grid.
export DIE_AREA            = 0 0 196.56 95.04
export CORE_AREA           = 0.864 1.08 195.696 93.96

export FOOTPRINT_TCL       = $(SCRIPTS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/slice_macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# ----------------------------------------------------------------------
# Power grid and routing layers
# ----------------------------------------------------------------------

export PDN_TCL             = $(SCRIPTS)/slice_pdn.tcl
export POST_PDN_TCL        = $(SCRIPTS)/slice_m6_bands.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export SCAN_CHAINS         = 20
export SCAN_MAX_LENGTH     = 350
export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY       = 0.50
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree aims at 45 ps on register clock pins at SS, which leaves room
# for what extraction adds under the 60 ps limit (an aim of 50 ps read up
# to 62 ps extracted), and holds all skew to 30 ps, the limit on registers
# at the ports. The SRAM clock pins are taken off the clock
# before the tree and hung on it afterwards (slice_cts_pre.tcl and
# slice_cts_post.tcl), because the tree builder would put them on a macro
# tree of their own, clocked well before the registers.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -max_slew 45 -max_skew 30
export PRE_CTS_TCL         = $(SCRIPTS)/slice_cts_pre.tcl
export POST_CTS_TCL        = $(SCRIPTS)/slice_cts_post.tcl

# Timing is repaired in POST_CTS_TCL, after the constraints have been
# read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired at FF, with margin for the SRAM inputs and for the top,
# where hold inside a slice reads a few ps worse than alone.
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/slice_stage_timing.tcl

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

# The kit has no density rules for metal fill, so only filler and decap
# cells are placed. The final report reads the extracted parasitics once
# for each corner (slice_final_timing.tcl).
export POST_FINAL_REPORT_TCL = $(SCRIPTS)/slice_final_timing.tcl
export SKIP_REPORT_METRICS = 1
