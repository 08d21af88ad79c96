.. ----------------------------------------------------------------------
.. release_notes.rst
.. Release 1.0 notes of mollendo-frag, to be filled from final runs
.. ----------------------------------------------------------------------

=====================================
mollendo-frag release 1.0 notes
=====================================

Release 1.0 is the hard block ``frag_top`` of revision 2, with eight
``frag_slice`` blocks, sixteen frame-buffer SRAMs and the droop and
temperature sensor inside it. **It is not signed off until both levels give
SIGNOFF PASS in one whole sign-off run each** (``make signoff``), and the
project's own checks and reports pass on the same databases. Until then
these notes are a draft, and every figure marked *pending* is filled from
the final runs named beside it.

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

=====================  ======================================  ==========
Item                   Value                                   Source
=====================  ======================================  ==========
Repository commit      *pending*                               README.txt
Top database           *pending* (run top_NN)                  runs/
Slice database         *pending* (run slice_NN)                runs/
Top sign-off           *pending* (SIGNOFF PASS required)       report.json
Slice sign-off         *pending* (SIGNOFF PASS required)       report.json
Flat timing            *pending* (run flat_NN)                 runs/
=====================  ======================================  ==========

2 Figures
=========

Each figure is read from the file or target named in its row, on the final
databases. Figures that rest on the typical-only SRAM views are estimates.
The figures are listed in the table below.

=============================================  ================  ==============================  ===========  =======
Figure                                         Limit             Source                          Value        Run
=============================================  ================  ==============================  ===========  =======
Slice setup at SS, hold at FF                  >= 0              slice sign-off ``slack``        *pending*
Top setup at SS, hold at FF                    >= 0              top sign-off ``slack``          *pending*
Flat setup at SS, hold at FF, both modes       >= 0              ``flat/*_summary.txt``          *pending*
Alert to stall at every slice's output         <= 4 cycles       ``reports/alert_latency.txt``   *pending*
Static drop, VDD, VSS, VDDA, both levels       <= 2%             ``reports/ir_drop.txt``         *pending*
Static drop, each level against its share      0.5%, 1.5%        ``reports/ir_share.txt``        *pending*
SLVT share, each level                         <= 35%            ``reports/slvt_*.txt``          *pending*
Utilization, each level                        none              ``reports/layout_*.txt``        *pending*
Clock insertion delay and skew, each level     none              ``reports/layout_*.txt``        *pending*
Scan chains, lengths and shift                 <= 350 flops      ``reports/scan.txt``            *pending*
MAC port rate, four slices loaded, each port   >= 400 Gb/s       ``reports/mac_rate.txt``        *pending*
LEF against the final DEF, both levels         match             ``checks/lef-*.txt``            *pending*
Liberty against the timer, both levels         within 2 ps       ``checks/liberty-*.txt``        *pending*
=============================================  ================  ==============================  ===========  =======

3 Known limits
==============

These limits of the subsystem stand in release 1.0.

- A frame longer than its frame buffer (above 4 KB, possible at path MTUs
  above 4,096 bytes) passes at the slice's rate, about 255 Gb/s for uncut
  9,014-byte frames (interface specification, section 5.1).
- The SRAMs have typical views only. Their arcs carry a 10% derate, and
  figures through them are estimates.
- The sensor's views are written from its data sheet. They are checked
  against the data sheet's figures, not against a layout of the sensor,
  whose GDS the chip team merges.
- The mode SDCs count port delays from the mean clock arrival through the
  sign-off's SDC helper. A timer without it reads the budget files.
- The block's static drop takes the bumps as ideal sources. The chip's
  package and bump drop comes on top.

4 Open items
============

Each item names what closes it. Items of the pending list
(``signoff/pending``) at release are copied here with their figures.

- Sign-off of both levels on the final databases of revision 2, each by one
  whole run that gives SIGNOFF PASS.
- The hand-off's files that no check covers: the parasitics (not compared
  with the sign-off's own extraction), the budget files (not read back into
  a timer) and the top's netlist where no sign-off report of the same
  layout holds a passing equivalence check.
- The slice views of run slice_09 were written from an SDC that still held
  ``scan_en`` low, so they hold no ``scan_en`` arc. ``make handoff`` writes
  them again from the final database with the current rule, which keeps the
  scan arcs.
- *pending*: the rows of ``signoff/pending`` at release.
