.. ----------------------------------------------------------------------
.. release_2_1_notes.rst
.. Release 2.1 notes of mollendo-frag: continuous frames
.. ----------------------------------------------------------------------

====================================
mollendo-frag release 2.1 notes
====================================

Release 2.1 is release 2.0 with ``CONFIG`` bit 9, continuous frames, made
as a change on release 2.0's routed layout (*mollendo-frag ECO 2:
continuous frames*): in metal with 30 of the spare cells that release 2.0
placed for it, and, for the merges' reservation count, with 25 added cells
beside the two merges. With the bit set a due read of a frame buffer
always keeps its cycle, so ``mac_valid`` stays high inside a frame, under
MAC backpressure too, and a slice is held while its own buffer is read.
With the bit clear the top is release 2.0. ``VERSION`` reads 0x46520201.
The slice, the ports, clocks, modes, budgets, outline, placement and clock
tree are release 2.0's, and so are the base layers outside two windows of
filler rows beside the merges.

**Release 2.1 is not signed off.** One target is missed: the change was to
be made in metal only, and the merges' count could not be (four attempts
with spare gates, ECO plan section 8), so 25 cells are added against a
goal of none; that row stays in ``signoff/pending``. Its whole sign-off
run with ``--record`` (run eco_03) passed 29 checks, the frozen table with
base layers and clock tree among them, and failed the goals check on the
added cells and on the pending row of the gaps, which that run closed (no
gap in any phase) and which was then taken out. The release bars refuse
the open item, so ``signoff run --release`` on release 2.1 fails on it
(run make_05: 30 checks passed, goals failed on that item alone, the
record of run eco_03 compared and matched). In the same clean ``make
signoff`` release 2.0 rebuilt equal by digest to run jumbo_06 and passed
with the release bars (SIGNOFF PASS, 30 checks).

The hand-off is the folder that ``make frag_top_continuous-handoff``
writes, ``build/handoff_continuous/``, with the same kinds of files and
checks as release 2.0's and a ``README.txt`` that lists every file with
its sha256 (run make_05: every check passed, the largest Liberty
difference from the timer 1.69 ps). Software that needs continuous frames sets the bit
after the core reset and reads it back (integration notes, section 10.6).

1 Changes from release 2.0
==========================

The changes are listed in the table below.

=========================  ================================================================
Item                       Change
=========================  ================================================================
Registers                  ``CONFIG`` bit 9 (RW, reset 0 by ``rst_n`` only);
                           ``VERSION`` 0x46520201
Frame buffers              With the bit set a due read keeps its cycle; the bit reaches
                           each port's buffers through a register of its own, from the
                           third core cycle after the write (interface specification,
                           section 5.7)
Merges                     With the bit set, a credit in a hand-over with no buffer to
                           follow reserves no output slot (design review C9)
Layout                     30 spare cells joined (integration notes, section 10.6), 25
                           cells added beside the merges, 139 nets routed again; no start
                           cell removed, moved or resized
Scan                       The three new registers in three chains, 75,745 scan flops
Cells                      62,388 at synthesis of the patched RTL (sign-off's count)
=========================  ================================================================

2 Figures
=========

The figures of release 2.1 are listed in the table below: sign-off's from
run eco_03, the own checks' from run make_05 on the same layout (equal by
digest); release 2.0's are given for comparison. Figures through
the frame-buffer SRAMs rest on their typical-only views and are estimates.

=============================================  ================  ======================  ======================
Target                                         Limit             Release 2.0             Release 2.1
=============================================  ================  ======================  ======================
Top setup at SS, sign-off                      >= 0              +19.1 ps (jumbo_06)     +19.3 ps (eco_03)
Top hold at FF, sign-off                       >= 0              +7.1 ps (jumbo_06)      +7.1 ps (eco_03)
Flat setup / hold, func                        >= 0              +8.3 / +7.1 ps          +7.4 / +5.7 ps
Flat setup / hold, shift                       >= 0              +822.5 / +7.1 ps        +822.5 / +5.4 ps
Static drop, top share, VDD / VSS              <= 1.5%           1.375 / 1.25%           1.375 / 1.25%
Static drop, both levels, VDD / VSS            <= 2%             1.68 / 1.51%            1.68 / 1.51%
Static drop, VDDA                              <= 1.5%           0.13%                   0.13%
MAC port rate, MTU 1,500, bit clear            >= 400 Gb/s       448.9, 447.1            448.9, 447.1
MAC port rate, uncut frames, bit clear         >= 400 Gb/s       452.5, 452.5            452.5, 452.5
MAC port rate, MTU 1,500, bit set              >= 400 Gb/s       (no bit)                451.7, 451.3
MAC port rate, uncut frames, bit set           >= 400 Gb/s       (no bit)                437.8, 437.8
Gap cycles inside frames, bit set              0                 (no bit)                0 in all six phases
Cells added / removed / moved / resized        0                 (no ECO)                25 (missed) / 0 / 0 / 0
Nets rerouted                                  <= 400            (no ECO)                139
Alert to stall                                 <= 4 cycles       3                       3
SLVT share, top                                <= 35%            6.0%                    6.0%
Longest scan chain of the top                  <= 350            265                     266
Power, workload at TT                          (none)            482.2 mW                482.2 mW
=============================================  ================  ======================  ======================

The bench's figures are those of the sign-off command's bench runs in
Verilator, and the gate-level runs of the synthesized and final netlists
give no gap in any continuous phase (run eco_03). The bench's runs in the
four-state simulator were of release 2.1's RTL before the merges' change
(run eco_02); on the present RTL only run ``counters`` ran there (run
make_05).

3 Known limits
==============

The known limits of release 2.0 hold. In addition:

- The merges' count of design review C9 is made with 25 added cells, so
  release 2.1 is not a metal-only change of release 2.0: its base layers
  differ in two windows of filler rows beside the merges (integration
  notes, section 10.6). A metal-only respin from release 2.1 would start
  from release 2.1's base layers.
- With the bit set a slice waits while its own buffer is read, so the
  port's rate of uncut frames is 437.8 Gb/s, against 452.5 Gb/s with the
  bit clear.
- Flat hold at FF is +5.7 ps (func) and +5.4 ps (shift), against +7.1 ps
  in release 2.0, at the east merge's ``reserved[0]`` from ``mac_ready[1]``
  through the added cells.

4 Open items
============

``signoff/pending`` holds one row: ``frag_top_continuous:goals:cells_added``
(25 cells added against the metal-only target of none, design review C9).
``make signoff`` from a clean checkout ran every step of releases 2.0 and
2.1 (run make_05) and failed only release 2.1's whole run with the release
bars, on that row.
