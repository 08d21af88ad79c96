# ----------------------------------------------------------------------
# config.mk
# Layout flow settings of the subsystem top
# ----------------------------------------------------------------------

REPO_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SCRIPTS     := $(REPO_ROOT)/flow/scripts
SLICE_VIEWS ?= $(REPO_ROOT)/build/views/frag_slice
SLICE_GDS   ?= $(REPO_ROOT)/build/slice_flow/final/frag_slice.gds
SENSOR_VIEWS = $(REPO_ROOT)/views/droop_temp_sensor
SRAM_LEF     = $(FLOW_HOME)/platforms/asap7/lef/$(TOP_SRAM_MASTER).lef
SRAM_LIB     = $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(TOP_SRAM_MASTER).lib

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
# The frame-buffer SRAMs are the kit's macros, with one Liberty view.
export TOP_SRAM_MASTER     = fakeram7_64x256
export ADDITIONAL_LEFS     = $(SLICE_VIEWS)/frag_slice.lef $(SENSOR_VIEWS)/droop_temp_sensor.lef $(SRAM_LEF)
export ADDITIONAL_LIBS     = $(SLICE_VIEWS)/frag_slice_ss.lib $(SENSOR_VIEWS)/droop_temp_sensor_ss.lib $(SRAM_LIB)

# Wire estimates of every stage (top_wire_rc.tcl)
export LAYER_PARASITICS_FILE = $(SCRIPTS)/top_wire_rc.tcl

# Setup is closed at SS; all three thresholds are loaded, RVT first.
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT

# Setup is repaired at SS and hold at FF, with the slice and sensor views
# of each corner. The SRAM's only view serves both corners.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/frag_slice_ss.lib $(SENSOR_VIEWS)/droop_temp_sensor_ss.lib $(SRAM_LIB)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/frag_slice_ff.lib $(SENSOR_VIEWS)/droop_temp_sensor_ff.lib $(SRAM_LIB)

# The sign-off constraints are sourced again after the clock tree, when
# the flow no longer carries SDC_FILE.
export TOP_SDC             = $(SDC_FILE)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline derived in the top layout document (section 1): two rows of
# four slices around a spine whose height the two tiers of frame-buffer
# SRAMs set.
export DIE_AREA            = 0 0 820.0 345.2
export CORE_AREA           = 0 0 820.0 345.2

# Spine and sensor
#   TOP_CHANNEL_UM   plain channel between neighbouring slices
#   TOP_KEEPOUT_UM   cell-free margin around the sensor
#   TOP_LANE_UM      routing lane between the keep-out and each slice row
#   TOP_ROW_HALO_UM  gap between the spine rows and the slice edges
export TOP_CHANNEL_UM      = 8.64
export TOP_KEEPOUT_UM      = 10.0
export TOP_LANE_UM         = 4.988
export TOP_ROW_HALO_UM     = 1.08

# Frame-buffer SRAM pairs, one a slice, in two tiers of the spine
#   TOP_SRAM_EDGE_UM       least distance from an SRAM to its slice row
#   TOP_SRAM_MIDDLE_UM     least middle channel between the two tiers
#   TOP_SRAM_GAP_UM        between the pin edges of a pair, for the
#                          buffer's row registers
#   TOP_SRAM_HALO_UM       no rows this close to an SRAM
#   TOP_SRAM_PIN_HALO_UM   no rows this close to an SRAM's pin edge
#   TOP_SRAM_CLEARANCE_UM  least distance from a pair to the keep-out
#   TOP_SRAM_REACH_UM      depth of a buffer's region into the middle
#                          channel along its pair
# The strip between an SRAM tier and its slice row holds the cells that
# buffer the stream lanes into the slice pins. At 3 um it met no M8 strap
# (the M8 gap is centred on the slice edge), its rails under the SRAMs were
# fed from the pair's gap and its cells read drops of 3.7% on VDD and
# 6.7% on VSS at sign-off; at 9.7 um it holds one M8 strap of each supply
# (trials of revision 2).
export TOP_SRAM_EDGE_UM      = 9.7
export TOP_SRAM_MIDDLE_UM    = 27.0
export TOP_SRAM_GAP_UM       = 36.0
export TOP_SRAM_HALO_UM      = 1.08
export TOP_SRAM_PIN_HALO_UM  = 2.16
export TOP_SRAM_CLEARANCE_UM = 20.0
export TOP_SRAM_REACH_UM     = 3.0

export FOOTPRINT_TCL       = $(SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/top_macros.tcl
export TAPCELL_TCL         = $(SCRIPTS)/top_rows.tcl

# ----------------------------------------------------------------------
# Power grid and routing layers
# ----------------------------------------------------------------------

export PDN_TCL             = $(SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(SCRIPTS)/top_pdn_post.tcl

# M5 straps over each frame-buffer SRAM, one VDD and one VSS a pitch
export TOP_SRAM_STRAP_UM       = 0.216
export TOP_SRAM_STRAP_PITCH_UM = 3.072

# Bump array that feeds the grid (section 7 of the top layout document)
export TOP_BUMP_PITCH_UM   = 30.0
export TOP_BUMP_PAD_UM     = 16.0

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The top's own flops form TOP_SCAN_CHAINS chains on the scan ports that
# follow the slices' lanes; the slices' own chains pass through.
export TOP_SCAN_CHAINS     = 88
export SCAN_MAX_LENGTH     = 350
export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/top_scan_stitch.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL   = $(SCRIPTS)/top_regions.tcl
export PRE_RESIZE_TCL         = $(SCRIPTS)/top_resize.tcl
export TOP_PORT_BUFFER        = BUFx2_ASAP7_75t_R
export PRE_DETAIL_PLACE_TCL   = $(SCRIPTS)/top_wire_rc.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(SCRIPTS)/top_repair.tcl
export TOP_REGS_WIDTH_UM      = 100.0
export TOP_REGION_BAND_UM     = 6.0
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# One tree from clk at the middle of the north edge, with the top's
# registers, the gated axi_clk branch and the slices' clk pins as sinks.
# A slice is balanced by the clock latency that its view states (about
# 285 ps at SS), so its clk pin is reached that much ahead of the top's
# registers. The tree aims at 45 ps at SS on register clock pins, below
# the 60 ps limit, and at 30 ps of skew, the limit at the port registers.
# CTS_TOOL_ARGS adds the router's own options from the make include.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -max_slew 45 -max_skew 30 $(CTS_TOOL_ARGS)
export POST_CTS_TCL        = $(SCRIPTS)/top_cts_post.tcl

# The slices' registers are clocked this much after the mean of the top's
# registers (top_cts_post.tcl). A later slice clock helps the stream
# inputs and the identifier broadcast but costs the slices' scan outputs,
# which go straight to south-edge ports, so the two are balanced.
export TOP_SLICE_CLOCK_SKEW_PS = 0

# Timing is repaired in POST_CTS_TCL, after the constraints have been
# read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 10

# Slew and capacitance are repaired 10% inside their limits, since the
# extracted wires of the routed top load some nets more than the global
# routes estimated (run top_09).
export SLEW_MARGIN         = 10
export CAP_MARGIN          = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(SCRIPTS)/top_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/top_grt_post.tcl

# Last misses of the routed top are mended on its routes, with extracted
# parasitics (top_route_eco.tcl). The flow drops its own margins from the
# routing stage, so the stage takes copies.
export POST_DETAIL_ROUTE_TCL = $(SCRIPTS)/top_route_eco.tcl
export TOP_ECO_HOLD_MARGIN_PS = $(HOLD_SLACK_MARGIN)
export TOP_ECO_SLEW_MARGIN    = $(SLEW_MARGIN)
export TOP_ECO_CAP_MARGIN     = $(CAP_MARGIN)
# Setup is repaired to 15 ps on the routed top: sign-off's extraction
# read the stream-port-to-slice wires 5 to 8 ps slower than this one, and
# flat timing, with the slices' own registers, 5 ps below sign-off (trial
# 13: +12.5 ps here, +5.2 ps at sign-off, 0.0 ps flat).
export TOP_ECO_SETUP_MARGIN_PS = 15
# Pad of the AXI4-Lite outputs' shift-mode hold budget (top_route_eco.tcl).
# At FF the flow's timer, with both corners loaded, read s_axi_awready at
# +17.1 ps, where a timer with the fast corner alone read +1.2 ps and flat
# timing, whose mean clock arrival counts the slices' registers too,
# -2.0 ps (trials 13 and 16, the same routed ends); the pad and the 10 ps
# hold margin cover that.
export TOP_ECO_SHIFT_HOLD_PAD_PS = 25

# Successive repairs pile slew buffers a few microns apart on the long
# nets between ports and slice pins; a buffer that only drives the next
# one within this span is removed after the tree and after global route
# (top_buffer_chains.tcl).
export TOP_CHAIN_SPAN_UM     = 10

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

# The slices' layout is merged into the GDS; the sensor is a black box
# without one.
export ADDITIONAL_GDS      = $(SLICE_GDS)
export GDS_ALLOW_EMPTY     = droop_temp_sensor|fakeram.*

# The flow's own drop analysis feeds every strap and is left out; the
# drop is judged from the bumps (top_ir.tcl and sign-off). M8 and M9 get
# the kit's resistance before the final report, which reads the
# extracted parasitics once for each corner.
export PWR_NETS_VOLTAGES   =
export GND_NETS_VOLTAGES   =
export PRE_FINAL_REPORT_TCL  = $(SCRIPTS)/top_final_pre.tcl
export POST_FINAL_REPORT_TCL = $(SCRIPTS)/top_final_timing.tcl
