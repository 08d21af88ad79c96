# ----------------------------------------------------------------------
# top_pdn.tcl
# Top power grid on M8 and M9, slice and sensor connections
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

# ----------------------------------------------------------------------
# Supply nets and domains
# ----------------------------------------------------------------------

# The sensor has its own analog supply VDDA and shares VSS with the core.
# VDDA owns the grid over the keep-out, a region of its own.
add_global_connection -net VDD  -inst_pattern {.*} -pin_pattern {^VDD$}  -power
add_global_connection -net VSS  -inst_pattern {.*} -pin_pattern {^VSS$}  -ground
add_global_connection -net VDDA -inst_pattern {.*} -pin_pattern {^VDDA$} -power
global_connect

lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1
set sensor_region [odb::dbRegion_create $block sensor_supply]
odb::dbBox_create $sensor_region [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]

set_voltage_domain -name CORE   -power VDD  -ground VSS
set_voltage_domain -name SENSOR -power VDDA -ground VSS -region sensor_supply

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Spine rows on M1 and M2, M5 straps over the spine, and the M8 and M9
# mesh over the whole die that the bumps feed. The M8 straps stand clear
# of the spine's edges (y 107.488 and 182.464 um, both 2.47 modulo 5):
# a strap across an edge put its M5 to M8 via stack beside the slice
# pins there and left the router shorts to them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.6 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.4 -pitch 10.0 -offset 4.17
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.4 -pitch 10.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# M7 straps cross the slices' M6 supply pins and the M8 mesh above them.
define_pdn_grid -name slices -macro -cells frag_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# ----------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------

# Over the keep-out: M9 straps in the core's slots (VDDA where the core
# has VDD, whose straps are centred on 7.0 + 10 k um) and M8 straps
# between the sensor's own supply bars.
set m9_offset [expr {fmod(fmod(7.0 - $keep_x0, 10.0) + 10.0, 10.0)}]
set m8_offset [expr {$keepout + 2.3 + 0.8}]
define_pdn_grid -name sensor -voltage_domains SENSOR
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 7.4 -pitch 18.0 -offset $m8_offset
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m9_offset -starts_with POWER
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sensor_pins -macro -instances [$sensor getName] -voltage_domains SENSOR
add_pdn_connect -grid sensor_pins -layers {M8 M9} -cut_pitch 0.114
