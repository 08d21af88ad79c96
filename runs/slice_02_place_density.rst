.. ----------------------------------------------------------------------
.. slice_02_place_density.rst
.. Placement density of the slice and early sign-off
.. ----------------------------------------------------------------------

=============================================
slice_02: placement density and early checks
=============================================

In slice_01 the placer packed the logic against the port edge at 62%
density, and the bank select of the read data missed by 30.7 ps on long
wires from the SRAM pins. The same netlist (RTL commit b44db72) was placed
at three densities, each with two seeds of global placement, and timed as
before (SS, sign-off constraints of func, ideal clocks, placement wires).
The results are listed in the table below.

=========  ====  =========  =========  =========  ==================================
Density    Seed  WNS (ps)   TNS (ps)   Hold (ps)  Worst endpoint
=========  ====  =========  =========  =========  ==================================
0.62       1     -30.7      -138.3     -8.3       u_ring.u_read_fifo.entry[3][116]
0.62       2     -7.8       -19.2      -8.9       u_csum.s3_header[17]
0.55       1     -18.9      -72.0      -7.6       u_csum.s3_l4[17]
0.55       2     -8.9       -17.5      -7.0       (not recorded)
0.50       1     -8.4       -8.4       -6.6       u_ring.read_pointer[10]
0.50       2     -4.5       -5.2       -8.7       u_ring.g_bank[2] SRAM wd_in[26]
=========  ====  =========  =========  =========  ==================================

At 0.50 both seeds stay within 9 ps of the clock, and the logic fills both
columns and the centre to the top of the SRAMs (picture in
*frag_slice layout*, section 7). The flow now places at 0.50 (commit
4ff766b). The standard cells take 33% of the area outside the SRAMs, so the
density leaves the placer room to follow the SRAM pins.

The run of record (density 0.50, seed 1, ``make -f tools/flow.mk
frag_slice-place frag_slice-timing``) gives the endpoints below::

   u_ring.read_pointer[10]$_SDFFE_PP0P_/D  889.9  898.4  -8.4 (VIOLATED)
   u_ring.words_left[10]$_SDFFE_PP0P_/D    870.8  861.1   9.7 (MET)
   u_ring.read_pointer[9]$_SDFFE_PP0P_/D   890.1  876.5  13.5 (MET)
   u_plan.run_left[14]$_DFFE_PP_/D         872.6  856.1  16.6 (MET)
   u_plan.calc_final[14]$_DFFE_PP_/D       881.7  864.0  17.8 (MET)
   u_csum.s3_l4[17]$_DFF_P_/D              865.0  840.9  24.1 (MET)
   u_ingress.in_ready$_SDFF_PP0_/D         870.8  840.6  30.2 (MET)

The failing path starts at ``u_ring.record_pointer[1]``, selects a record
through an OR3 of fan-out 34, and ends in an 11-bit ripple adder of ten FAx1
cells (400 ps) ahead of ``u_ring.read_pointer``. The bank select path of
slice_01 and the SRAM write data of the far banks are the wire-bound
paths that move most with the seed.

The placed DEF passed ``signoff run signoff/frag_slice.toml --early``
(lock, placement taps, exceptions, constrained and sdc, 5 of 5 groups,
SIGNOFF PARTIAL), with the design description in the working tree as it
stood then. SLVT is 8.5% of the placed cells. The floorplan check passed
all but the chain lengths (slice_01).

Not run: clock tree synthesis, timing repair, routing. The figures rest on
placement wire estimates and on the SRAM's typical-only view, so they are
estimates.
