# ----------------------------------------------------------------------
# slice_pdn.tcl
# Slice power grid, M6 straps clear of the top's bands
# ----------------------------------------------------------------------

# The M6 tracks are shared with the top in a period of 10.56 um: a band of
# 3.52 um (55 of 165 tracks) in the middle of each period is left to the
# top, and two VDD/VSS strap pairs sit between the bands, centred 1.76 um
# either side of each period boundary (slice_m6_bands.tcl blocks the bands).

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------

set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDefUnits])}]
set m6_period   10.56
set m6_pair     [expr {0.288 + 0.096 + 0.288}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um: at 5.4 um the rows beside the east edges of the
# two middle SRAMs were fed from one side only, over 4.3 to 4.5 um of M2
# rail, and the clock buffers there dropped 0.64% (run slice_09).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
foreach centre {1.76 8.80} {
  set offset [expr {fmod($centre - $m6_pair / 2 - $core_bottom + $m6_period, $m6_period)}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_period -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAM supply pins are M4 stripes across the macro, crossed by the M5
# straps of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
