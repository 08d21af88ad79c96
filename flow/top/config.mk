# ----------------------------------------------------------------------
# config.mk
# Layout flow settings of the subsystem top
# ----------------------------------------------------------------------

REPO_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SCRIPTS     := $(REPO_ROOT)/flow/scripts
SLICE_VIEWS ?= $(REPO_ROOT)/build/views/frag_slice
SENSOR_VIEWS = $(REPO_ROOT)/views/droop_temp_sensor

# ----------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------

export PLATFORM            = asap7
export DESIGN_NAME         = frag_top
export DESIGN_NICKNAME     = frag_top

# The netlist comes from the project's synthesis (SYNTH_NETLIST_FILES on
# the command line); VERILOG_FILES only names it for the flow's checks.
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(REPO_ROOT)/constraints/frag_top_func.sdc

# Slices are hardened blocks, the sensor is a black box; both by abstract.
export ADDITIONAL_LEFS     = $(SLICE_VIEWS)/frag_slice.lef $(SENSOR_VIEWS)/droop_temp_sensor.lef
export ADDITIONAL_LIBS     = $(SLICE_VIEWS)/frag_slice_ss.lib $(SENSOR_VIEWS)/droop_temp_sensor_ss.lib

# Setup is closed at SS; all three thresholds are loaded, RVT first.
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline derived in the top layout document (section 2): two rows of
# four slices around a spine whose height the sensor keep-out sets.
export DIE_AREA            = 0 0 820.0 289.98
export CORE_AREA           = 0 0 820.0 289.98

# Spine and sensor
#   TOP_CHANNEL_UM   plain channel between neighbouring slices
#   TOP_KEEPOUT_UM   cell-free margin around the sensor
#   TOP_LANE_UM      routing lane between the keep-out and each slice row
#   TOP_ROW_HALO_UM  gap between the spine rows and the slice edges
export TOP_CHANNEL_UM      = 8.64
export TOP_KEEPOUT_UM      = 10.0
export TOP_LANE_UM         = 4.988
export TOP_ROW_HALO_UM     = 1.08

export FOOTPRINT_TCL       = $(SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/top_macros.tcl
export TAPCELL_TCL         = $(SCRIPTS)/top_rows.tcl

# ----------------------------------------------------------------------
# Power grid and routing layers
# ----------------------------------------------------------------------

export PDN_TCL             = $(SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(SCRIPTS)/top_pdn_post.tcl

# Bump array that feeds the grid (section 5 of the top layout document)
export TOP_BUMP_PITCH_UM   = 40.0
export TOP_BUMP_PAD_UM     = 16.0

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL   = $(SCRIPTS)/top_regions.tcl
export PRE_RESIZE_TCL         = $(SCRIPTS)/top_resize.tcl
export TOP_PORT_BUFFER        = BUFx2_ASAP7_75t_R
export PRE_DETAIL_PLACE_TCL   = $(SCRIPTS)/top_wire_rc.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(SCRIPTS)/top_repair.tcl
export TOP_REGS_WIDTH_UM      = 100.0
export TOP_ALLOC_WIDTH_UM     = 70.0
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
