.. ----------------------------------------------------------------------
.. release_2_1_notes.rst
.. Release 2.1 notes of mollendo-frag: continuous frames
.. ----------------------------------------------------------------------

====================================
mollendo-frag release 2.1 notes
====================================

Release 2.1 is release 2.0 with ``CONFIG`` bit 9, continuous frames, made
as a change in metal on release 2.0's routed layout with the spare cells
that release 2.0 placed for it (*mollendo-frag ECO 2: continuous frames*).
With the bit set a due read of a frame buffer always keeps its cycle, so
``mac_valid`` stays high inside a frame, and a slice is held while its own
buffer is read. With the bit clear the top is release 2.0. ``VERSION``
reads 0x46520201. The slice, the ports, clocks, modes, budgets, outline,
placement, base layers and clock tree are release 2.0's.

**Release 2.1 is not signed off.** Its sign-off configuration gives
SIGNOFF OPEN on a whole run with ``--record`` (run eco_02): 29 checks pass,
the frozen table among them with base layers and the clock tree, and the
goals check is open on one item, the gaps of design review C9 below. The
release bars refuse an open item, so ``signoff run --release`` and ``make
signoff``, which runs it, cannot pass while it stands; neither was run.
Release 2.0's configuration passes again on release 2.0's database with
the release bars (SIGNOFF PASS, 30 checks, run eco_02).

The hand-off is the folder that ``make frag_top_continuous-handoff``
writes, ``build/handoff_continuous/``, with the same kinds of files and
checks as release 2.0's and a ``README.txt`` that lists every file with
its sha256 (run eco_02: every check passed, the largest Liberty difference
from the timer 1.69 ps). Software that needs continuous frames sets the bit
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
Layout                     30 spare cells joined (integration notes, section 10.6), 82
                           nets routed again; no cell added, removed, moved or resized
Scan                       The three new registers in three chains, 75,745 scan flops
Cells                      62,348 at synthesis of the patched RTL (sign-off's count)
=========================  ================================================================

2 Figures
=========

The figures of release 2.1 are listed in the table below with the runs
that made them; release 2.0's are given for comparison. Figures through
the frame-buffer SRAMs rest on their typical-only views and are estimates.

=============================================  ================  ======================  ======================
Target                                         Limit             Release 2.0             Release 2.1
=============================================  ================  ======================  ======================
Top setup at SS, sign-off                      >= 0              +19.1 ps (jumbo_06)     +21.1 ps (eco_02)
Top hold at FF, sign-off                       >= 0              +7.1 ps (jumbo_06)      +7.1 ps (eco_02)
Flat setup / hold, func                        >= 0              +8.3 / +7.1 ps          +8.3 / +7.1 ps
Flat setup / hold, shift                       >= 0              +822.5 / +7.1 ps        +822.5 / +7.1 ps
Static drop, top share, VDD / VSS              <= 1.5%           1.375 / 1.25%           1.375 / 1.25%
Static drop, both levels, VDD / VSS            <= 2%             1.68 / 1.51%            1.68 / 1.51%
Static drop, VDDA                              <= 1.5%           0.13%                   0.13%
MAC port rate, MTU 1,500, bit clear            >= 400 Gb/s       448.9, 447.1            448.9, 447.1
MAC port rate, uncut frames, bit clear         >= 400 Gb/s       452.5, 452.5            452.5, 452.5
MAC port rate, MTU 1,500, bit set              >= 400 Gb/s       (no bit)                451.7, 451.3
MAC port rate, uncut frames, bit set           >= 400 Gb/s       (no bit)                437.8, 437.8
Gap cycles inside frames, bit set              0                 (no bit)                0 in five phases; 20
                                                                                         under backpressure
                                                                                         (C9, open)
Cells added / removed / moved / resized        0                 (no ECO)                0 / 0 / 0 / 0
Nets rerouted                                  <= 400            (no ECO)                82
Alert to stall                                 <= 4 cycles       3                       3
SLVT share, top                                <= 35%            6.0%                    6.0%
Longest scan chain of the top                  <= 350            265                     266
Power, workload at TT                          (none)            482.2 mW                482.2 mW
=============================================  ================  ======================  ======================

The bench's figures are those of the sign-off command's bench runs in
Verilator; the four-state simulator gives 451.6 Gb/s on port 0 at an MTU
of 1,500 and 15 gap cycles under backpressure.

3 Known limits
==============

The known limits of release 2.0 hold. In addition:

- With the bit set and ``mac_ready`` low in bursts, a frame that follows
  another frame of the same buffer, while no other buffer of the port has
  a frame ready, can lose one cycle of ``mac_valid`` after its first beat
  (design review C9). The merge's credit in the cycle between the two
  frames goes to no buffer but keeps an output slot reserved for two
  cycles. The RTL change that removes it changes the reservation count's
  arithmetic, which three attempts could not make with spare gates. A MAC
  that keeps ``mac_ready`` high inside frames sees no gap, nor does traffic
  in which another buffer of the port has a frame ready.
- With the bit set a slice waits while its own buffer is read, so the
  port's rate of uncut frames is 437.8 Gb/s, against 452.5 Gb/s with the
  bit clear.

4 Open items
============

``signoff/pending`` holds one row: ``frag_top_continuous:goals:bench_max_cont_gaps``
(20 gap cycles under backpressure, C9). ``make signoff`` from a clean
checkout with release 2.1's steps has not been run.
