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
# (run top_07). The M8 gaps are centred on the spine's edges (a multiple
# of the 5 um step apart, top_geometry.tcl): a strap across an edge put
# its M5 to M8 via stack beside the slice pins there and left the router
# shorts to them (run top_06).
set m9_core 2.0
set spine_rest [expr {$spine_h - round($spine_h / $mesh_step) * $mesh_step}]
if {abs($spine_rest) > 0.1} {
  utl::error FLW 121 "spine height $spine_h is no multiple of the M8 step $mesh_step"
}
set m8_core [residue [expr {$spine_lo + $spine_rest / 2.0 - $mesh_step / 2.0}] $mesh_step]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The spine's M5 pairs stand every 3.6 um. Every 10.8 um, the frame
# buffers' logic between the SRAMs of a pair read 2.6% of drop on VDD at
# sign-off (trial of revision 2), since its rails ran up to 5.4 um to a
# strap of 0.12 um.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.6 -pitch 3.6 -offset 1.2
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
# Frame-buffer SRAMs
# ----------------------------------------------------------------------

# Each SRAM draws 4 mW through its M4 supply stripes (VDD and VSS every
# 0.768 um across it). M5 straps over the SRAM cross every fourth stripe
# pair, and via stacks join them to the M8 straps above, with the cut
# pitch and pad height of the spine's stacks. M6 and M7 over the SRAMs
# stay free of straps for the wires that cross the tiers. The spine's
# straps stop half the row halo short of an SRAM, so the rails of the
# rows beside it still meet them.
set sram_strap_width [expr {$::env(TOP_SRAM_STRAP_UM)}]
set sram_strap_pitch [expr {$::env(TOP_SRAM_STRAP_PITCH_UM)}]
define_pdn_grid -name srams -macro -cells $::env(TOP_SRAM_MASTER) -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$sram_halo / 2.0}]]
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}] \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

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
