.. ----------------------------------------------------------------------
.. dft_02_scan_shift.rst
.. Scan shift simulation of the placed slice
.. ----------------------------------------------------------------------

===========================================
dft_02: scan shift through the placed slice
===========================================

The placed netlist of dft_01 (RTL commit e4cf979, 20 chains stitched by
location) was simulated with the platform's Verilog cell models, without
timing, and the testbench ``tb/scan_shift_tb.sv``::

   make frag_slice_BUILD=build/slice_dft/flow THREADS=2 \
     frag_slice-scan-shift frag_slice-scan-shift-selftest

The platform ships models of the RVT cells only, so
``flow/checks/scan_shift.py`` writes copies renamed for LVT and SLVT into
the build folder. It also reads the chain count (the width of
``scan_in``) and the number of scan flops off the netlist. The testbench
holds ``scan_en`` high, starts from unknown flop values, and shifts a
pseudo-random bit stream into every chain at 100 MHz for 956 cycles. For
each chain it finds the delay after which ``scan_out`` repeats the
stream, up to 700 flops, and checks that the copy is inverted exactly when
that length is odd, because every SDFH stage drives QN. It then checks
that no chain is longer than 350 flops and that the lengths add up to the
scan flops of the netlist.

Every chain passed, and the simulation took 1.7 s. The table below gives
the lengths.

============================  ======  ========
Chains                        Length  Returned
============================  ======  ========
0, 3, 6, 10, 13, 16           327     inverted
The other 14                  328     true
All 20                        6,554   of 6,554 scan flops
============================  ======  ========

The placement of RTL commit e584b32 had given 20 chains of 332 and 333
flops, 6,651 in all, which also passed.

1 Broken chain
==============

The selftest feeds the first flop of chain 3 from ``scan_in[4]``
(``tests/cases/checks/scan_shift_cut_chain.sed``). Chain 3 then never
returns its own stream, its 327 flops are missing from the total, and the
target fails::

   scan_shift: chain 3 FAIL pattern not returned within 700 shifts
   scan_shift: total 6227 of 6554 scan flops FAIL
   SCAN SHIFT FAIL: 2 failures

The testbench was also run in Verilator against a behavioural stand-in
with inverting chains of 1 to 20 flops and random start values, and found
every length and polarity.

2 Not checked
=============

The simulation has no delays, and the placed netlist has no clock tree
yet, so hold on the shift paths is left to timing sign-off in the shift
mode. Capture with ``scan_en`` low, the top's chains and the netlists
after routing were not simulated.
