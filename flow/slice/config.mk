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
