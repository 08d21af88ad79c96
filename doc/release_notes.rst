.. ----------------------------------------------------------------------
.. release_notes.rst
.. Release 1.0 notes of mollendo-frag, filled from the final runs
.. ----------------------------------------------------------------------

=====================================
mollendo-frag release 1.0 notes
=====================================

Release 1.0 is the hard block ``frag_top`` of revision 2, with eight
``frag_slice`` blocks, sixteen frame-buffer SRAMs and the droop and
temperature sensor inside it. It is signed off when both levels give
SIGNOFF PASS in one whole sign-off run each, ``make signoff`` has run from
a clean checkout from end to end with every step passing, the project's
own checks and reports pass on the same databases, and ``signoff run
--release`` passes on each level.

**Release 1.0 is signed off at commit ac4bab3.** Both levels give SIGNOFF
PASS in one whole sign-off run each (runs slice_10 and top_11, no check
left out); ``make signoff`` from a clean checkout of that commit passed
every step (run make_02, on its second invocation, after the first lost
the top's run to the machine's memory); the own checks and reports pass on
the same databases; and ``signoff run --release`` passes on both levels, at
commit 4b7c0f8, which differs from ac4bab3 in documents and run records
only.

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
Timing views           ``frag_top_{func,shift}_{ss,tt,ff}.lib`` (one view a mode
                       and corner), ``frag_slice_{ss,tt,ff}.lib``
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
Repository commit      ac4bab3 (clean ``make signoff``)                make_02
Top database           run top_11, layout scripts of commit f4a75a5    runs/
Slice database         run slice_10 (RTL e4cf979)                      runs/
Top sign-off           SIGNOFF PASS, whole run, no check left out      top_11
Slice sign-off         SIGNOFF PASS, whole run, no check left out      slice_10
Flat timing            run flat_04, no negative slack                  runs/
=====================  ==============================================  ==========

2 Figures
=========

Each figure is read from the file or target named in its row, on the final
databases. Figures that rest on the typical-only SRAM views are estimates.
The sign-off figures are those of the whole sign-off run of each level.
The figures are listed in the table below.

=============================================  ================  ==============================  ===================================  ==========
Figure                                         Limit             Source                          Value                                Run
=============================================  ================  ==============================  ===================================  ==========
Slice setup at SS, hold at FF                  >= 0              slice sign-off ``slack``        +18.3 ps, +9.9 ps                    slice_10
Top setup at SS, hold at FF                    >= 0              top sign-off ``slack``          +9.7 ps, +9.6 ps                     top_11
Flat setup at SS, hold at FF, ``func``         >= 0              ``flat/*_summary.txt``          +4.1 ps, +7.0 ps                     flat_04
Flat setup at SS, hold at FF, ``shift``        >= 0              ``flat/*_summary.txt``          +820.0 ps, +5.0 ps                   flat_04
Alert to stall at every slice's output         <= 4 cycles       ``reports/alert_latency.txt``   3 cycles at each of the 8 slices     RTL
Static drop of the top, VDD, VSS, VDDA         1.5% each         ``reports/ir_share.txt``        1.381%, 1.319%, 0.129%               top_11
Static drop of the slice, VDD, VSS             0.5% each         ``reports/ir_share.txt``        0.305%, 0.262%                       slice_10
Static drop of both levels, VDD, VSS           <= 2%             ``reports/ir_drop.txt``         1.685%, 1.581%                       both
SLVT share, slice and top                      <= 35%            ``reports/slvt_*.txt``          3.7%, 4.8%                           both
Utilization, slice and top                     none              ``reports/layout_*.txt``        54.5%, 66.9% (cells and macros)      both
Clock insertion delay at SS, slice             none              ``reports/layout_*.txt``        282.0 to 311.8 ps (spread 29.7)      slice_10
Clock insertion delay at SS, top (``clk``)     none              ``reports/layout_*.txt``        594.7 to 673.8 ps (spread 79.1)      top_11
Scan chains, lengths and shift                 <= 350 flops      ``reports/scan.txt``            248 chains of 241 to 328 flops,      both
                                                                                                 73,686 flops, shift passes
MAC port rate, four slices loaded, each port   >= 400 Gb/s       ``reports/mac_rate.txt``        448.9 Gb/s, 447.8 Gb/s               top_11
LEF against the final DEF, both levels         match             ``checks/lef-*.txt``            both match                           both
Liberty against the timer, slice, every port   within 2 ps       ``checks/liberty-*.txt``        0.49 ps at most (SS)                 slice_10
Liberty against the timer, top, every port     within 2 ps       ``checks/liberty-*.txt``        1.93 ps (SS), 1.32 ps (TT),          top_11
                                                                                                 1.14 ps (FF)
=============================================  ================  ==============================  ===================================  ==========

The alert latency is simulated on the RTL of the top, and the port rates
come from the workload run of the top bench in the top's whole sign-off
run. The scan figures are those of the scan shift simulation of the routed
netlists of both levels.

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
- The top's Liberty views are per mode. In ``frag_top_func_*.lib``
  ``scan_en`` is held at 0 and has no arc; ``frag_top_shift_*.lib`` times
  the scan ports. A single view with ``scan_en`` free gave it arcs into the
  divided clock's registers that no arc to ``clk`` can hold (run top_11).
- The kit's full adder has timing arcs from one output to another, which
  the layout tool's Liberty writer leaves out of a view, so the top uses
  none. The slice's 506 full adders are timed with those arcs by the
  sign-off timer (run slice_11 compares it with a timer that follows
  them), by the layout timer and by flat timing, and the slice's views
  agree with its timer at every port.
- The top's ``axi_rst_n`` and ``rst_n`` are bounded by ``set_max_delay``
  only; their view arcs are listed by the Liberty check and not compared.

4 Open items
============

No item is open against the targets or the sign-off. These gaps stand:

- No check covers the hand-off's parasitics, which are not compared with
  the sign-off's own extraction, or its budget files, which are not read
  back into a timer. They are marked unchecked in the hand-off's README.
- Two mutant survivors that no bench can reach or show: the fourth byte of
  a status counter needs 2^24 events, and one reset value equals the value
  its reset writes.
- The closest ends of the final layouts: the stream inputs into the slices
  (+9.7 ps setup at the top's sign-off, +4.1 ps flat) and the AXI4-Lite
  outputs in shift at FF (+5.0 ps flat).
