# ----------------------------------------------------------------------
# frag_top_jumbo_func.sdc
# Functional mode constraints of the 16 KB buffer top
# ----------------------------------------------------------------------

# Units are ps and fF, as in the kit's Liberty.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period      941
set setup_margin     28
set hold_margin      8
set port_driver      BUFx4_ASAP7_75t_R
set port_load        4

create_clock -name clk -period $core_period [get_ports clk]

# axi_clk is generated at the divider's clock gate, whose enable toggles
# every core cycle: high from edge 1 to edge 2 of clk, period two cycles.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -hierarchical *u_clkdiv*/GCLK]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is off in this mode, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The frame-buffer SRAMs have a typical view only, so their own delays
# take 10% each way in place of the 5%. The sensor has views at all three
# corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ----------------------------------------------------------------------
# Encapsulation and MAC streams
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set stream_inputs  [get_ports {enc_valid* enc_data* enc_desc* enc_bytes* enc_last* mac_ready*}]
set stream_outputs [get_ports {mac_valid* mac_data* mac_keep* mac_last* enc_ready* axi_phase}]

set_input_delay  {*}$core_outside -max 425 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 375 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# ----------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------

set axi_outside [at_mean_arrival axi_clk]

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

set_input_delay  {*}$axi_outside -max 850 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 850 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Scan ports hold the functional budgets here, since every port of this mode has them.
set scan_inputs  [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$core_outside -max 425 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 375 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

set reset_inputs [get_ports {rst_n axi_rst_n}]

# rst_n and axi_rst_n are asynchronous and each enters a two-flop synchronizer
# on clk, so no clock relation is timed; the wire is bounded to one core period
# and hold is not checked. Their arrival at 0 is on no clock, so only the
# bound applies.
set_input_delay 0 $reset_inputs
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
