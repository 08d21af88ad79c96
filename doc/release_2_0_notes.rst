.. ----------------------------------------------------------------------
.. release_2_0_notes.rst
.. Release 2.0 notes of mollendo-frag: 16 KB frame buffers
.. ----------------------------------------------------------------------

=====================================
mollendo-frag release 2.0 notes
=====================================

Release 2.0 is release 1.1 with a frame buffer of 16 KB behind every
slice (*mollendo-frag derivative with 16 KB frame buffers*), so that every
frame a slice can send is held whole and a MAC port carries uncut
9,014-byte frames at line rate. Frames are offered to the merge only once
they are whole in their buffer, and ``VERSION`` reads 0x46520200. The slice
is release 1.0's. Ports, clocks, modes, budgets and registers are release
1.1's; the outline grows to 820.0 x 420.2 um. Release 2.0 is signed off
when its sign-off configuration gives SIGNOFF PASS on a whole run with
``--record`` and with the release bars, flat timing and the own checks
pass on the same layout, its views are written and checked, and ``make
signoff`` has passed from a clean checkout.

**Release 2.0 is signed off at commit a04278a.** ``make signoff`` from a
clean checkout of that commit passed every step (run make_04): SIGNOFF
PASS for the slice (29 checks) and for the derivative's top with the
release bars (30 checks, its record compared), flat timing, the IR report,
the own checks, the bench's failing cases and the hand-off with its
checks. The record was written by the whole run of run jumbo_06 on the
same layout, equal by digest. The hand-off is the folder that ``make
frag_top_jumbo-handoff`` writes, ``build/handoff_jumbo/``, with the same
kinds of files as release 1.x's and a ``README.txt`` that lists every
file with its sha256 and the check that covers it.

1 Changes from release 1.1
==========================

The changes are listed in the table below.

=========================  ================================================================
Item                       Change
=========================  ================================================================
Frame buffers              Two ``fakeram7_256x256`` each (16 KB) in place of two
                           ``fakeram7_64x256`` (4 KB); a frame is offered when whole
Stream stages              A two-entry register stage on the streams of slices 1, 3, 5
                           and 7, which applies the slice's enable; one cycle more from
                           the top port to those slices
Registers                  ``VERSION`` 0x46520200; every other register as in release 1.1
Outline                    820.0 x 420.2 um (344,564 um2), 75 um taller, pins on the same
                           edges and at the same x positions
Grid and bumps             Eleven bump rows over the taller spine, 235 ``VDD`` and 235
                           ``VSS`` bumps, two ``VDDA`` bumps beside the sensor
Spare cells                16 groups of 12 cells for later changes in metal, outside the
                           scan chains (integration notes, section 10.4)
Cells                      62,316 at synthesis (sign-off's count)
=========================  ================================================================

2 Figures
=========

The figures of release 2.0 are listed in the table below with the runs
that made them; release 1.1's are given for comparison. Figures through
the frame-buffer SRAMs rest on their typical-only views and are estimates.

=============================================  ================  ======================  ======================
Target                                         Limit             Release 1.1             Release 2.0
=============================================  ================  ======================  ======================
Top setup at SS, sign-off                      >= 0              +9.1 ps (eco_01)        +19.1 ps (jumbo_06)
Top hold at FF, sign-off                       >= 0              +5.8 ps (eco_01)        +7.1 ps (jumbo_06)
Flat setup / hold, func                        >= 0              +2.4 / +5.7 ps          +8.3 / +7.1 ps
Flat setup / hold, shift                       >= 0              +820.0 / +5.3 ps        +822.5 / +7.1 ps
Static drop, top share, VDD / VSS              <= 1.5%           1.38 / 1.32%            1.375 / 1.25%
Static drop, both levels, VDD / VSS            <= 2%             1.69 / 1.58%            1.68 / 1.51%
Static drop, VDDA                              <= 1.5%           0.13%                   0.13%
MAC port rate, MTU 1,500, ports 0 and 1        >= 400 Gb/s       448.9, 447.8            448.9, 447.1
MAC port rate, uncut 9,014-byte frames         >= 400 Gb/s       252.0                   452.5, 452.5
Alert to stall                                 <= 4 cycles       3                       3
SLVT share, top                                <= 35%            4.8%                    6.0%
Longest scan chain of the top                  <= 350            266                     265
Top outline                                    (2.0) <= 344,564  283,064 um2             344,564 um2
Top cells at synthesis                         <= 72,000         56,770                  62,316
Power, workload at TT                          (none)            471.7 mW                482.2 mW
=============================================  ================  ======================  ======================

3 Known limits
==============

The known limits of releases 1.0 and 1.1 hold, except that a frame longer
than 4 KB no longer passes at its slice's rate. In addition:

- Counted from the top's ``enc_`` port, the fragments of a south-row
  slice's packets leave one cycle later than a north-row slice's, because
  of the stream stage; the latency at the slice port is unchanged.
- ``mac_valid`` still falls inside frames, as the interface specification
  (section 5.1) allows: in the workload run inside 962 of 1,229 frames of
  port 0 and 1,023 of 1,199 of port 1 (run jumbo_06).
- The port budgets count from the mean clock arrival of the top's
  registers; flat timing's mean, which counts the slices' registers too,
  lies 8.4 ps earlier, and the top's core inputs are held 10 ps past the
  mean for it (run jumbo_06).

4 Open items
============

No item is open against the targets or the sign-off. Three mutants of the
sign-off command's draw survive, two as in release 1.x and one that only
changes ``in_ready`` where the specification leaves it free (*mollendo-frag
verification*, section 4).
