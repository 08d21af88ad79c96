# ----------------------------------------------------------------------
# frag_top_jumbo_shift.sdc
# Scan shift mode constraints of the 16 KB buffer top
# ----------------------------------------------------------------------

# Units are ps and fF, as in the kit's Liberty.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set shift_period     10000
set setup_margin     28
set hold_margin      8
set port_driver      BUFx4_ASAP7_75t_R
set port_load        4
set tester_budget    3000

# scan_en opens the divider's clock gate, so every register, the AXI side
# included, shifts on clk and no axi_clk is defined in this mode.
create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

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
# Ports
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# scan_en is left free, so the shift and capture paths are both timed at
# the shift period, and so is the scan enable's own tree.
set data_inputs  [get_ports {enc_valid* enc_data* enc_desc* enc_bytes* enc_last* mac_ready* s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready scan_in* scan_en}]

set_input_delay  {*}$core_outside -max $tester_budget $data_inputs
set_input_delay  {*}$core_outside -min 0              $data_inputs
set_output_delay {*}$core_outside -max $tester_budget [all_outputs]
set_output_delay {*}$core_outside -min 0              [all_outputs]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# rst_n and axi_rst_n are asynchronous and each enters a two-flop synchronizer
# on clk, so no clock relation is timed; the wire is bounded to one core period
# of the functional clock and hold is not checked. Their arrival at 0 is on no
# clock, so only the bound applies.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_input_delay 0 $reset_inputs
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
