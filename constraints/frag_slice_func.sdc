# ----------------------------------------------------------------------
# frag_slice_func.sdc
# Functional mode constraints of the fragmentation slice
# ----------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# scan_en is held low by the tester in functional operation, so the shift
# paths through the scan multiplexers and clock-gate test enables are
# timed only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------

# Delays count from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress stream
set ingress_inputs [get_ports {in_valid in_data[*] in_desc[*] in_bytes[*] in_last}]
set_input_delay  {*}$outside -max 600 $ingress_inputs
set_input_delay  {*}$outside -min 0   $ingress_inputs

# in_ready drives a north-edge port of the top directly
set_output_delay {*}$outside -max 600 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

# egress stream
set egress_outputs [get_ports {out_valid out_data[*] out_bytes[*] out_last}]
set_output_delay {*}$outside -max 450 $egress_outputs
set_output_delay {*}$outside -min 0   $egress_outputs
set_input_delay  {*}$outside -max 600 [get_ports out_ready]
set_input_delay  {*}$outside -min 0   [get_ports out_ready]

# identifier allocator
set_output_delay {*}$outside -max 450 [get_ports {id_req id_dest[*]}]
set_output_delay {*}$outside -min 0   [get_ports {id_req id_dest[*]}]
set_input_delay  {*}$outside -max 600 [get_ports {id_grant id_value[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {id_grant id_value[*]}]

# configuration, status and droop stall
set_input_delay  {*}$outside -max 600 [get_ports {cfg_enable stall}]
set_input_delay  {*}$outside -min 0   [get_ports {cfg_enable stall}]
set_output_delay {*}$outside -max 450 [get_ports {sts_packet sts_fragment sts_drop sts_cause[*]}]
set_output_delay {*}$outside -min 0   [get_ports {sts_packet sts_fragment sts_drop sts_cause[*]}]

# synchronized core reset from the top
set_input_delay  {*}$outside -max 600 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# scan ports, reaching only scan inputs of the flops while scan_en is low
set_input_delay  {*}$outside -max 600 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
