# ----------------------------------------------------------------------
# frag_slice_shift.sdc
# Scan shift mode constraints of the fragmentation slice
# ----------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# Delays count from the mean clock arrival at the slice registers. scan_en
# is left free, so both the shift and the capture paths are timed at the
# shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains and their enable
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# functional inputs
set functional_inputs [get_ports {rst_n in_valid in_data[*] in_desc[*] in_bytes[*] in_last
                                  out_ready id_grant id_value[*] cfg_enable stall}]
set_input_delay  {*}$outside -max 3000 $functional_inputs
set_input_delay  {*}$outside -min 0    $functional_inputs

# functional outputs
set functional_outputs [get_ports {in_ready out_valid out_data[*] out_bytes[*] out_last
                                   id_req id_dest[*] sts_packet sts_fragment sts_drop sts_cause[*]}]
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0    $functional_outputs
