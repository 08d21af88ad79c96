.. ----------------------------------------------------------------------
.. dft_01_equivalence.rst
.. Equivalence of the placed slice with its RTL
.. ----------------------------------------------------------------------

==============================================
dft_01: placed slice proved equal to its RTL
==============================================

The slice RTL of commit e4cf979 was synthesized and placed in a build
folder of its own, so that the shared slice build was left alone, and the
placed netlist was proved against the RTL with::

   make frag_slice_BUILD=build/slice_dft/flow THREADS=2 \
     frag_slice-equivalence frag_slice-equivalence-selftest

The netlist is written from the placement database, after the scan flops
have been swapped in and the 20 chains stitched
(``flow/scripts/write_placed_netlist.tcl``). The scan outputs are taken
off the reference and off a copy of the netlist, and ``scan_en`` is held
at 0. ``clk`` is the only clock, and the four SRAMs are compared at their
pins. The proof starts from 8 cycles of ``rst_n`` low, the minimum reset
of the interface specification (section 5.4), and has a wall budget of
600 s. Only a proven equivalence passes, so no answer fails the target.
The reference reads x values at case defaults and at reads past the end
of an array, and these may take any value in the netlist.

The proof passed. Its figures are given in the table below.

=========================  ===================================================
Figure                     Value
=========================  ===================================================
Result                     equivalent
Wall time                  10.3 s on 2 threads (11.5 s in an earlier run)
Peak memory                0.88 GB
Compare points proved      708: 146 outputs, 556 SRAM pins, 6 others
Registers                  6,621 bits in the RTL; 6,554 scan flops and
                           579 clock-gate latches in the netlist
Cells left out             2,534 tap cells
=========================  ===================================================

1 Hints from synthesis
======================

Without hints, the same placement (from the shared slice build, whose
synthesized netlist is identical) gave no answer: no relation between the
registers was found before the 600 s budget ran out (7 min 20 s in all),
with or without the check on new clock and reset pulses. The placed
netlist was then proved equal to the synthesized netlist register by
register in 2 s, and the synthesized netlist equal to the RTL in 3 s, so
the search was at fault and not the netlist. With the stage files that
synthesis writes as hints, the direct proof took 12 s.

``tools/synth.tcl`` writes the stage files only when ``SYNTH_STAGES`` names
a folder (commit c67e7fd), and they leave the netlist unchanged. The
equivalence target synthesizes once more with it set (9 s) and stops
unless its netlist is byte for byte the flow's. The placement of RTL
commit e584b32 (6,651 flops) had been proved without hints in 21 s.

2 Damaged netlists
==================

Each damaged netlist is a copy of the functional netlist with the cell of
one gate replaced by a gate of the same pins and another function. The
table below gives the results.

==============================  =========  =====  ==============================  ==========
Gate changed                    RTL        Hints  Result                          Time
==============================  =========  =====  ==============================  ==========
AND4 to OR4 driving the data    e4cf979    yes    not equivalent, ``out_valid``   44.5 s
pin of ``u_egress.out_valid``                     differs 17 cycles in
(the selftest)
Same gate                       e584b32    no     not equivalent, ``out_valid``   17.6 s
AND2 to OR2 that selects bank   e584b32    no     no answer, no reset named       12 min 24 s
0 for the reader
Same gate                       e584b32    no     no answer at a 1,800 s budget   19 min 42 s
Same gate                       e584b32    yes    not equivalent, ``we_in`` of    7 min 0 s
                                                  bank 0 differs 206 cycles in
==============================  =========  =====  ==============================  ==========

Every damaged netlist failed. The bank-select fault shows only after a
packet has been written and is being read back, and without hints the
search could neither show it nor rule it out. With hints it was shown
with a trace. A fault that still ends as no answer fails at the 600 s
budget, which keeps the failure within CI's time.

3 Not checked
=============

The top level was not proved. Netlists after the clock tree and routing
are not covered by the target, which takes the last netlist through
global placement. The check on new pulses on clocks and resets is a guard
only, with no clock-crossing sign-off. The scan mode itself is covered by
the scan shift simulation (run dft_02), not by this proof.
