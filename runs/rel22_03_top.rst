.. ----------------------------------------------------------------------
.. rel22_03_top.rst
.. Release 2.2's top: layouts, sign-off runs and own checks
.. ----------------------------------------------------------------------

=================================================
rel22_03: release 2.2's top and its sign-off runs
=================================================

Release 2.2's top was laid out from its synthesis with
``flow/release_2_2/config.mk`` (release 2.0's settings, the sensor's
``VDD`` strap, the core reset's gates of run rel22_01) and release 2.2's
slice and sensor views, ``make frag_top_2_2-final`` with 8 threads, from
synthesis to GDS in about 10 minutes.

1 First layout
==============

A sign-off run of the first layout with every layout, deck and timing
check (``--only``, without the function checks, power and drop) passed
its 19 checks: setup +30.2 ps at SS and hold +7.5 ps at FF in both modes,
DRC 0 (258 rules, 105 minutes), LVS, routing, the grid with the sensor's
``VDD`` pin joined. Flat timing on it gave +24.8 / +3.2 ps (func) and
+819.0 / +4.2 ps (shift).

Its whole run with ``--record`` was stopped after the drop check failed::

   FAIL  ir           2 of 3 items passed, 2356 s
           fail drop/VSS: 2.2624 % (at most 1.5), 15.8 mV at clkbuf_2_0_0_clk (394.659, 243.54)

Every other ``VSS`` node of the top read at most 8.8 mV (1.26%, at slice
7, as in release 2.0). The nodes above 1.5% all lay on the ``VSS`` rail at
y 243.54 um over the keep-out's width (x 385 to 435 um), 16 nm above the
keep-out's north edge: release 2.0's grid cuts the spine's M5 straps back
half a micron from the keep-out (``flow/jumbo/pdn_post.tcl``), so that rail
is fed only along its own M1 from beyond the keep-out's sides. Release
2.0 held only tap and filler cells there; release 2.2's tree put a
second-level clock buffer on it. The fix keeps every cell out of that row
over the keep-out, its two tap cells aside (``flow/release_2_2/place_pre.tcl``,
three placement blockages).

2 Second and third layouts
==========================

The whole run of the second layout passed bench, coverage, power, gatesim,
slack and the other timing checks, and failed two::

   FAIL  grid         8 of 9 items passed, 399 s
           fail connected/VSS: 5 pins and shapes are cut off: TAP_TAPCELL_ROW_902_4_17980/VSS,
           TAP_TAPCELL_ROW_902_4_17981/VSS, M1 (390.960um, 243.531um) - (391.068um, 243.549um),
           M1 (397.918um, 243.531um) - (422.090um, 243.549um), M2 (397.918um, 243.531um) - (422.090um, 243.549um)
   FAIL  lvs          6 of 7 items passed, 2207 s
           fail opens: 1 of 105918 nets open: VSS (TAP_TAPCELL_ROW_902_4_17980/VSS ...)

The grid's rail pieces in that row over the sensor's pin corridor join the
rest only through the rails of the cells beside them, which in the first
layout and in release 2.0 were standard and filler cells. With the row
empty the pieces and the row's two tap cells were cut off. In the third
layout the blockages are taken out before filler placement
(``flow/release_2_2/fill_pre.tcl``), so the row holds filler cells alone,
as in release 2.0, and no cell that draws current. The second layout's
drop check was stopped before it ended.

The flow's figures of the layouts are listed below; the third layout
differs from the second in filler cells alone.

==============  ===============  =====================
Stage           First layout     Second and third
==============  ===============  =====================
Clock tree      +28.3 ps         +25.5 ps
Global route    -13.7 ps         -6.8 ps
Final, SS       +19.7 ps         +9.6 ps
Final hold, FF  +5.9 ps          +7.5 ps
==============  ===============  =====================

3 Whole run of the third layout
===============================

The whole run with ``--record`` (``signoff run signoff/frag_top_2_2.toml
-j 14 --record``, from 03:21 UTC) was stopped at 04:25 UTC, at the end of
the session, while DRC had checked 433 of its 706 windows. By then 22
checks had passed and none had failed::

   PASS  bench        15 of 15 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  grid         9 of 9 items passed, 509 s
   PASS  slack        36 of 36 items passed, 664 s
   PASS  power        3 of 3 items passed, 1165 s
   PASS  gatesim      24 of 24 items passed, 1327 s
   PASS  mutants      2 of 2 items passed, 1842 s
   PASS  ir           3 of 3 items passed, 2191 s
   PASS  lvs          7 of 7 items passed, 2613 s
   PASS  routing      6 of 6 items passed, 3332 s

The others that passed are lock, design, size, structure, placement,
equiv, rtl, crossings, parasitics, electrical, corners and macros. DRC,
sdc, constrained, exceptions, clocks, levels, goals and record had not
ended, so the run wrote no record; sdc, constrained, exceptions and clocks
passed on the first layout with the same constraints, and the early run
on the synthesized netlist passed too. ``signoff/pending`` lists the DRC
and the record.

Its main figures against release 2.1's (run eco_03) are listed below.

=====================================  ==================  ==================
Figure                                 Release 2.1         Release 2.2
=====================================  ==================  ==================
Setup at SS / hold at FF               +19.3 / +7.1 ps     +8.8 / +7.3 ps
Static drop, VDD / VSS / VDDA          1.375 / 1.25 /      1.38 / 1.26 /
                                       0.13%               0.16%
Lines / branches                       99.8 / 99.4%        passed (bar 90%)
Mutants, all / control                 93.3 / 95.0%        93.3 / 95.0%
MAC rates, MTU 1,500, bit clear        448.9 / 447.1       448.9 / 447.1
MAC rates, uncut frames, bit clear     452.5 / 452.5       452.5 / 452.5
MAC rates, MTU 1,500, bit set          451.7 / 451.3       451.7 / 451.3
MAC rates, uncut frames, bit set       437.8 / 437.8       437.8 / 437.8
Cells at synthesis                     62,388              62,390
=====================================  ==================  ==================

The worst ``VSS`` node is no longer above the keep-out: 8.8 mV (1.26%) at slice 7, as in release 2.0, from the check's node voltages.
``VDDA`` reads more drop than in release 2.0 (0.16% against 0.13%), since
one of its M9 straps over the keep-out gave its slot to the sensor's
``VDD`` strap.

4 Own checks and hand-off
=========================

``make frag_top_2_2-checks`` on the third layout::

   flat_summary: func  SS setup worst     10.3 ps  total        0.0 ps  PASS
   flat_summary: func  FF hold  worst      2.9 ps  total        0.0 ps  PASS
   flat_summary: shift SS setup worst    826.8 ps  total        0.0 ps  PASS
   flat_summary: shift FF hold  worst      2.4 ps  total        0.0 ps  PASS
   SCAN SHIFT PASS: 248 chains, 75745 scan flops
   XCHECK PASS
   ALERT LATENCY PASS
   keepout_wires: PASS no other signal wire below M8 over the sensor or its keep-out
   vt_share: SLVT 3.1% (limit 35.0%)
   vt_share: SLVT 5.8% (limit 35.0%)
   31 passed, 0 failed

The flat hold ends are the stream stages' input registers (``enc_desc``
into ``u_stream[1]``'s held word): flat timing counts the input budgets
from the mean clock arrival of both levels' registers, earlier than the
top's own, as in release 2.0, where the routed top's input hold pad of
10 ps left +7.1 ps. The drop report of both levels and the hand-off read the whole run's report, and were not run.

The failing bench cases (``make release_2_2-bench-cases``) were each
caught, and release 2.2's RTL passed every run. The floorplan check's and
the scan shift's failing cases failed as required
(``make frag_top_2_2-check-selftest frag_top_2_2-scan-shift-selftest``).

5 Not run
=========

``signoff run --release`` on release 2.2, and ``make signoff`` from a clean
checkout, were not run in this record.

