.. ----------------------------------------------------------------------
.. top_07_signoff.rst
.. First whole sign-off of the routed top, and its misses
.. ----------------------------------------------------------------------

=======================================
top_07: first whole sign-off of the top
=======================================

The routed top of run top_06 (commit ea9aca1, slice views and GDS of run
slice_09, whose own whole run passed) was signed off whole with
``signoff run signoff/frag_top.toml -j 6 --out build/signoff/frag_top.whole``
(72 minutes, most of them in drc). The verdict::

   SIGNOFF FAIL frag_top (not signed off): 23 passed; failed: structure,
   crossings, ir, drc, electrical, record; not applicable: frozen, antenna,
   rebuilt, goals, faults

Timing, clocks, routing, LVS, the bench, gate-level simulation, coverage,
mutants, equivalence and levels passed. The main figures are listed in the
table below.

=====================================  ==========================================
Figure                                 top_07
=====================================  ==========================================
Setup slack, func, SS / TT / FF        +7.6 / +115.3 / +176.1 ps
Hold slack, func, FF / TT / SS         +8.0 / +19.6 / +35.1 ps (shift the same)
Setup slack, shift, SS                 +772.2 ps
Clock slew, skew, port skew            41.4 ps, 57.2 ps, 39.2 ps
Clock latency at SS                    485 ps
Power (workload at 0.941 ns)           331.8 mW, 318.7 mW of it in the slices
Router violations, wire                0, 1,089,675 um
Standard cells                         31,945, 4,572 um2
MAC port rate, alert to MAC            135.6 Gb/s, 10 cycles
=====================================  ==========================================

The misses, their causes and the fixes tried on a trial layout
(``-D flow=build/top_flow_b``, ``--out build/signoff/frag_top.trial``) are
listed below.

structure::

   fail constant_output: s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
   fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]

Every response is OKAY and the registers are word aligned, as the
interface specification states. Both are listed under ``[[allow]]`` with
that reason; the check passes on the trial.

crossings::

   fail unlisted/shift: axi_rst_n to u_axi_reset.u_sync.stage1 (clk),
        rst_n to u_core_reset.u_sync.stage1 (clk)

In shift the synchronizers' first stages are scan flops, so the reset is
not the only signal into them. A ``[[crossing]]`` of scheme ``other`` for
the shift mode names both resets; the check passes on the trial.

electrical::

   fail slew/func/SS: 14 pins over; worst wire15811/A 0.4011 ns (at most 0.32),
        u_slice[0].u_slice/scan_out[19] 0.4009 ns

The first buffer behind scan_out[16..19] of slices 0 and 1 (x 58 um) stood
at x 100.0 um, the east edge of the exclusive register region, which
covers the spine under those pins. A slew margin of 20% in repair did not
move it (0.412 ns), nor did an inclusive region. With a band of 6 um along
each slice row left out of both regions the buffers stand at the pins, and
the check passes on the trial.

ir::

   fail drop/VDD: 2.6624 % (at most 1.5), 18.6 mV at u_slice[1].u_slice
   fail drop/VSS: 2.5353 % (at most 1.5), 17.7 mV at u_slice[7].u_slice
   pass drop/VDDA: 0.14514 %, 1.02 mV at u_sensor

Sign-off reads M9 at 0.4 ohm a square, and the slices draw 39.8 mW each.
The spine's own cells saw at most 10 mV; the slices' pins lay 14 mV below
the top's rows beside them. The steps tried are listed in the table below
(drop at the worst slice, from the trial runs).

==============================================================  ========  ========
Grid                                                            VDD       VSS
==============================================================  ========  ========
top_06: M8 and M9 1.6 um, bumps 40 um, M7 pair every 10.8 um    2.66 %    2.54 %
M8 and M9 2.0 um (the layers' widest), bumps 30 um              2.48 %    1.59 %
and M7 pair every 5.4 um, bump pins on half-covered straps      1.78 %    1.44 %
==============================================================  ========  ========

drc::

   fail rule/M6.W.2: 479 of 'Max. vertical width of M6 : 640nm' at (109.20, 174.17)
   fail rule/M6.W.3: 12 of 'M6 vertical width may not be an even integer multiple ...'
   fail rule/V6.S.1-2-3: 33317 of 'Min. spacing between V6 : 45nm' at (109.20, 174.67)

All three lie in the grid generator's M5 to M8 via stacks in the spine,
where M5 straps cross M8 straps: V6 cuts 34 nm apart and M6 pads as tall
as the M8 strap. The stacks now have a cut pitch of 0.078 um and at most
four rows. The kit's deck on two 25 um windows of the trial GDS, at
(100, 165) and (425, 105) um, finds none of the three rules there, where
the top_06 GDS had 614 V6 and 8 M6 markers in the first. The whole deck
was not run again on the trial.

record::

   error run: runs/signoff.csv has no row for frag_top

The figures are recorded with ``--record`` on a whole run that passes the
rest.

Not run again after the fixes: drc on the whole final GDS, record, and the
bench, mutants and coverage (the RTL did not change).
