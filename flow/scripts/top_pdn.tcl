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
# mesh over the whole die that the bumps feed. M8 and M9 are thin (0.4
# ohm a square on M9), so their straps are 2 um wide, the most the layers
# allow: at 1.6 um the drop from the bumps to the slice pins was 2.7%
# (run top_07). The M8 gaps are centred on the spine's edges (y 107.488
# and 182.464 um, both 2.48 modulo 5): a strap across an edge put its M5
# to M8 via stack beside the slice pins there and left the router shorts
# to them.
set mesh_width   2.0
set mesh_spacing 3.0
set mesh_pitch   10.0
set m9_core      2.0
set m8_core      4.976
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.6 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_core
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_core

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M5 to M8 stacks keep their V6 cuts 46 nm apart and their M6 and M7
# pads at most four cuts tall: the grid generator's own arrays put V6
# cuts 34 nm apart and M6 pads as tall as the M8 strap, against the
# deck's 45 nm and 640 nm (run top_07).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# M7 straps cross the slices' M6 supply pins and the M8 mesh above them,
# a pair every 3.6 um at the widest width M7 allows. With a pair every
# 10.8 um a slice's pins read 14 mV below the top's rows beside them
# (2.5% in all); with one every 2.7 um the stream lanes that cross the
# north row on M7 missed setup by 14 ps (run top_08).
define_pdn_grid -name slices -macro -cells frag_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 1.0 -pitch 3.6 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# ----------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------

# Over the keep-out: M9 straps in the core's slots (VDDA where the core
# has VDD, whose straps are centred one strap and gap after the core's
# VSS) and M8 straps between the sensor's own supply bars.
set core_vdd  [expr {$m9_core + $mesh_width + $mesh_spacing}]
set m9_offset [expr {fmod(fmod($core_vdd - $keep_x0, $mesh_pitch) + $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {$keepout + 2.3 + 0.8}]
define_pdn_grid -name sensor -voltage_domains SENSOR
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 7.4 -pitch 18.0 -offset $m8_offset
add_pdn_stripe -grid sensor -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sensor_pins -macro -instances [$sensor getName] -voltage_domains SENSOR
add_pdn_connect -grid sensor_pins -layers {M8 M9} -cut_pitch 0.114
