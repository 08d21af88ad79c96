.. ----------------------------------------------------------------------
.. release_notes.rst
.. Release 1.0 notes of mollendo-frag, filled from the final runs
.. ----------------------------------------------------------------------

=====================================
mollendo-frag release 1.0 notes
=====================================

Release 1.0 is the hard block ``frag_top`` of revision 2, with eight
``frag_slice`` blocks, sixteen frame-buffer SRAMs and the droop and
temperature sensor inside it. **It is not signed off until both levels give
SIGNOFF PASS in one whole sign-off run each** (``make signoff``), and the
project's own checks and reports pass on the same databases.

**Release 1.0 is not declared.** Both levels give SIGNOFF PASS in one
whole sign-off run each, the slice in run slice_10 and the top on the
layout of run top_10, with no check left out. One of the project's own
checks fails, the hand-off Liberty check of the top at SS (section 4), and
``make signoff`` has not been run as one clean run from end to end. These
notes give the figures of the final runs as they stand.

1 Contents
==========

The release is the folder that ``make handoff`` writes, ``build/handoff/``,
made at one repository commit from the final databases of both levels. Its
``README.txt`` lists every file, the script that made it, the check that
covers it and its sha256. The views are listed in the table below.

=====================  ==========================================================
Item                   Files
=====================  ==========================================================
Layout                 ``frag_top.gds`` (slices merged), ``frag_slice.gds``
Abstracts              ``frag_top.lef`` (grid straps and bumps as supply ports),
                       ``frag_slice.lef`` (M6 bands open)
Timing views           ``frag_top_{ss,tt,ff}.lib``, ``frag_slice_{ss,tt,ff}.lib``
Netlists, parasitics   ``frag_top.v``, ``frag_slice.v``, ``frag_top.spef``,
                       ``frag_slice.spef``
Constraints            ``frag_top_{func,shift}.sdc``, ``frag_slice_{func,shift}.sdc``
Budgets                ``frag_top_budgets_{func,shift}_{ss,ff}.sdc``,
                       ``frag_slice_budgets_{func,shift}_{ss,ff}.sdc``
Sensor views           ``droop_temp_sensor.lef``, ``droop_temp_sensor_{ss,tt,ff}.lib``,
                       model, package and stub, written from the data sheet
Flat timing            ``flat/``: worst setup and hold of each mode and corner
Check reports          ``checks/``: one report per hand-off check
=====================  ==========================================================

The repository commit, the runs of the final databases and the sign-off
reports are recorded in the table below.

=====================  ==============================================  ==========
Item                   Value                                           Source
=====================  ==============================================  ==========
Repository commit      2ac62de (hand-off written)                      README.txt
Top database           run top_10, built at commit 92f18e1             runs/
Slice database         run slice_10                                    runs/
Top sign-off           SIGNOFF PASS, whole run, no check left out      report.json
Slice sign-off         SIGNOFF PASS, whole run, no check left out      report.json
Flat timing            run flat_03, no negative slack                  runs/
=====================  ==============================================  ==========

2 Figures
=========

Each figure is read from the file or target named in its row, on the final
databases. Figures that rest on the typical-only SRAM views are estimates.
The sign-off figures are those of the whole sign-off run of each level.
Two of the reports of ``make reports`` (``ir_drop.txt`` and the top's rows
of ``ir_share.txt``) read the top's whole sign-off report and failed for
its absence when they were written. Their scripts, run again on both
whole reports, give the figures of the drop rows below and pass. The
figures are listed in the table below.

=============================================  ================  ==============================  ===================================  ==========
Figure                                         Limit             Source                          Value                                Run
=============================================  ================  ==============================  ===================================  ==========
Slice setup at SS, hold at FF                  >= 0              slice sign-off ``slack``        +18.3 ps, +9.9 ps                    slice_10
Top setup at SS, hold at FF                    >= 0              top sign-off ``slack``          +14.4 ps, +9.1 ps                    top_10
Flat setup at SS, hold at FF, ``func``         >= 0              ``flat/*_summary.txt``          +9.6 ps, +7.7 ps                     flat_03
Flat setup at SS, hold at FF, ``shift``        >= 0              ``flat/*_summary.txt``          +822.2 ps, +7.0 ps                   flat_03
Alert to stall at every slice's output         <= 4 cycles       ``reports/alert_latency.txt``   3 cycles at each of the 8 slices     top_10 RTL
Static drop of the top, VDD, VSS, VDDA         1.5% each         ``reports/ir_share.txt``        1.381%, 1.319%, 0.129%               top_10
Static drop of the slice, VDD, VSS             0.5% each         ``reports/ir_share.txt``        0.305%, 0.262%                       slice_10
Static drop of both levels, VDD, VSS           <= 2%             ``reports/ir_drop.txt``         1.685%, 1.581%                       both
SLVT share, slice and top                      <= 35%            ``reports/slvt_*.txt``          3.7%, 7.7%                           both
Utilization, slice and top                     none              ``reports/layout_*.txt``        54.5%, 66.9% (cells and macros)      both
Clock insertion delay at SS, slice             none              ``reports/layout_*.txt``        282.0 to 311.8 ps (spread 29.7)      slice_10
Clock insertion delay at SS, top (``clk``)     none              ``reports/layout_*.txt``        540.8 to 580.4 ps (spread 39.6)      top_10
Scan chains, lengths and shift                 <= 350 flops      ``reports/scan.txt``            248 chains of 241 to 328 flops,      both
                                                                                                 73,686 flops, shift passes
MAC port rate, four slices loaded, each port   >= 400 Gb/s       ``reports/mac_rate.txt``        448.9 Gb/s, 447.8 Gb/s               top_10
LEF against the final DEF, both levels         match             ``checks/lef-*.txt``            both match                           both
Liberty against the timer, slice               within 2 ps       ``checks/liberty-*.txt``        0.47 ps at most                      slice_10
Liberty against the timer, top                 within 2 ps       ``checks/liberty-*.txt``        1.28 ps (TT), 0.90 ps (FF),          top_10
                                                                                                 **3.72 ps (SS), fails**
=============================================  ================  ==============================  ===================================  ==========

The alert latency is simulated on the RTL of the top, and the port rates
come from the workload run of the top bench in the top's whole sign-off
run. The scan figures are those of the scan
shift simulation of the routed netlists of both levels.

3 Known limits
==============

These limits of the subsystem stand in release 1.0.

- ``mac_valid`` may fall between two beats of a frame, so the MACs must
  accept gaps inside a frame (interface specification, section 5.1). In
  the workload run 840 of 1,048 frames of port 0 and 903 of 1,030 of port
  1 held such a gap (run tb_02).
- A frame longer than its frame buffer (above 4 KB, possible at path MTUs
  above 4,096 bytes) passes at the slice's rate. The top bench measured
  252.0 Gb/s on each port for uncut 9,014-byte frames (run tb_02).
- A port with three slices (``SLICES`` of 7 or 6) carries at most about
  400 Gb/s of 1,514-byte frames. The block is built with eight slices.
- The SRAMs have typical views only. Their arcs carry a 10% derate, and
  figures through them are estimates.
- The sensor's views are written from its data sheet. They are checked
  against the data sheet's figures, not against a layout of the sensor,
  whose GDS the chip team merges.
- The mode SDCs count port delays from the mean clock arrival through the
  sign-off's SDC procedure ``at_mean_arrival``. A timer without it reads
  the budget files.
- The block's static drop takes the bumps as ideal sources. The chip's
  package and bump drop comes on top.

4 Open items
============

Each item names what closes it. The pending list of sign-off
(``signoff/pending``) holds the first item as an own check.

- The hand-off Liberty check of the top at SS fails. The falling setup arc
  of ``mac_ready[0]`` reads -131.17 ps in ``frag_top_ss.lib`` and
  -127.45 ps in the timer on the routed database, 3.72 ps apart against a
  tolerance of 2 ps (``checks/liberty-frag_top-ss.txt``). The other 187
  compared arcs of that view agree within 2 ps. A view within the
  tolerance, or a reason for the difference that the check can state,
  closes it.
- ``make signoff`` has not been run as one clean run from end to end, so
  the figures above come from separate runs of its steps at the committed
  scripts. The top's layout was built twice in clean folders and came out
  identical. One clean run of ``make signoff`` at one commit closes it.
- ``signoff run --release`` passed on both levels at commit 2ac62de
  (SIGNOFF PASS, the slice with 29 checks and the top with 30, each with its
  record compared). The release bars of the command are met; the two items
  above keep release 1.0 from being declared.
- No check covers the hand-off's parasitics, which are not compared with
  the sign-off's own extraction, or its budget files, which are not read
  back into a timer. They are marked unchecked in the hand-off's README.
