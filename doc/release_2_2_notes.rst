.. ----------------------------------------------------------------------
.. release_2_2_notes.rst
.. Release 2.2 notes of mollendo-frag: four defects fixed
.. ----------------------------------------------------------------------

====================================
mollendo-frag release 2.2 notes
====================================

Release 2.2 is release 2.1's function with three fixes in the RTL and one
in the sensor's views. Both levels are laid out afresh from their own
synthesis with release 2.0's floorplan, settings and scripts, so the
ports, pins, outline, clocks, modes and budgets are release 2.0's. The
spare cells of release 2.0 are placed again and none is used.
``VERSION`` reads 0x46520201, as in release 2.1.

Release 2.2 is signed off at commit b4d5125: ``make signoff`` from a
clean checkout gave SIGNOFF PASS at both levels with the release bars
(the slice 29 checks, the top 30 with its levels check on the slice's
whole run, each record compared), and every own check, failing case and
hand-off check passed (run make_07). The records come from the whole
runs of runs rel22_02 (slice) and rel22_04 (top). ``make signoff`` starts
the top's whole run only after the slice's has ended, since the top's
levels check and its power read the slice's report.

The hand-off is the folder that ``make frag_top_2_2-handoff`` writes,
``build/handoff_2_2/``, with the same kinds of files and checks as release
2.0's: both levels' GDS, LEF, Liberty, netlists, parasitics, SDC and
budgets, the sensor's release 2.2 views and the flat timing, and a
``README.txt`` that lists every file with its sha256. Each Liberty arc is
within 1.65 ps of the timer (run make_07).

1 Changes from release 2.1
==========================

The changes are listed in the table below.

=========================  ================================================================
Item                       Change
=========================  ================================================================
Slice                      A packet whose inner checksum field lies in its outer IP header
                           is malformed, cut or not, and dropped with cause 0 (interface
                           specification, section 3.2, check 10); it asks for no
                           identifier
Merges                     With ``CONFIG`` bit 9 set, a credit in a cycle in which no
                           buffer is granted reserves no slot of the output stage
                           (``credit_next & ~(continuous & (grant_next == 0))``), so no
                           frame loses a cycle of ``mac_valid`` after its first beat
AXI4-Lite registers        Only ``axi_rst_n`` clears the handshake state; the ready
                           outputs are low while either reset acts. A response pending at
                           a core reset stays offered through it (section 5.4)
Sensor views               ``views/droop_temp_sensor_2_2``: the digital pins name ``VDD``
                           as their related power pin, and the LEF has a ``VDD`` bar that
                           one M9 strap of the top's grid joins (integration notes,
                           section 11.1)
Layout                     Both levels from their synthesis; at the top the core reset's
                           gates are placed by their logic (run rel22_01)
Cells                      17,970 at the slice's synthesis, 62,390 at the top's
=========================  ================================================================

2 Figures
=========

The figures of release 2.2 are listed in the table below, from runs
rel22_02 (slice) and rel22_04 (top), which run make_07 repeated on the
same layouts; release 2.1's are given for comparison. Figures through the frame-buffer SRAMs rest on their
typical-only views and are estimates.

=============================================  ================  ======================  ======================
Target                                         Limit             Release 2.1             Release 2.2
=============================================  ================  ======================  ======================
Slice setup at SS / hold at FF, sign-off       >= 0              +18.3 / +9.9 ps         +32.3 / +10.3 ps
Top setup at SS, sign-off                      >= 0              +19.3 ps (eco_03)       +8.8 ps (rel22_04)
Top hold at FF, sign-off                       >= 0              +7.1 ps (eco_03)        +7.3 ps (rel22_04)
Flat setup / hold, func                        >= 0              +7.4 / +5.7 ps          +10.3 / +2.9 ps
Flat setup / hold, shift                       >= 0              +822.5 / +5.4 ps        +826.8 / +2.4 ps
Static drop, slice share, VDD / VSS            <= 0.5%           0.31 / 0.26%            0.21 / 0.22%
Static drop, top share, VDD / VSS              <= 1.5%           1.375 / 1.25%           1.38 / 1.26%
Static drop, both levels, VDD / VSS            <= 2%             1.68 / 1.51%            1.59 / 1.48%
Static drop, VDDA                              <= 1.5%           0.13%                   0.16%
MAC port rate, MTU 1,500, bit clear            >= 400 Gb/s       448.9, 447.1            448.9, 447.1
MAC port rate, uncut frames, bit clear         >= 400 Gb/s       452.5, 452.5            452.5, 452.5
MAC port rate, MTU 1,500, bit set              >= 400 Gb/s       451.7, 451.3            451.7, 451.3
MAC port rate, uncut frames, bit set           >= 400 Gb/s       437.8, 437.8            437.8, 437.8
Gap cycles inside frames, bit set              0                 0 in six phases; gaps   0 in every phase
                                                                 under 5 to 6 of 252
                                                                 ``mac_ready`` patterns
Alert to stall                                 <= 4 cycles       3                       3
SLVT share, slice / top                        <= 35%            3.7 / 6.0%              3.1 / 5.8%
Longest scan chain, slice / top                <= 350            328 / 266               328 / 265
Cells at synthesis, top                        <= 72,000         62,388                  62,390
Hand-off Liberty against the timer             within 2 ps       1.69 ps                 1.65 ps
=============================================  ================  ======================  ======================

The bench's figures are those of the sign-off command's bench runs in
Verilator, and its gate-level runs of the synthesized and final netlists
passed every run (runs rel22_04 and make_07). The failing cases ran in the four-state
simulator (``make release_2_2-bench-cases``).

3 Known limits
==============

The known limits of release 2.1 hold, but for its added cells. In
addition:

- ``VERSION`` does not tell release 2.2 from release 2.1.
- Flat hold at FF is +2.9 ps (func) and +2.4 ps (shift), at the stream
  stages' input registers, against +7.1 ps in release 2.0.
- ``VDDA`` reads 0.16% of drop, against 0.13%, since one of its M9 straps
  over the keep-out gave its slot to the sensor's ``VDD`` strap.
- The row of the spine above the keep-out holds tap and filler cells
  alone.

4 Open items
============

No item of release 2.2 is open. ``signoff/pending`` holds release 2.1's
row ``frag_top_continuous:goals:cells_added`` alone.
