.. ----------------------------------------------------------------------
.. slice_08_signoff.rst
.. First whole sign-off run of the routed slice
.. ----------------------------------------------------------------------

=====================================
slice_08: first whole sign-off run
=====================================

The routed slice of slice_07 (flow commits 99c343d and e391a64, RTL commit
41939c4) was signed off whole with ``signoff run signoff/frag_slice.toml
-j 8``, which took 7 minutes. The verdict and the checks that did not pass
are quoted below::

   FAIL  electrical   12 of 13 items passed, 75 s
           fail port_buffers: 10 ports meet logic with no buffer or pad between:
                scan_out[0], scan_out[18], scan_out[1], scan_out[2], scan_out[3] and 5 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for frag_slice: run once with --record, and commit it
   SIGNOFF FAIL frag_slice (not signed off): 27 passed; failed: electrical, record;
           not applicable: frozen, antenna, rebuilt, levels, faults

The other 27 checks passed, among them slack, clocks, sdc, constrained,
routing, drc, lvs, grid, ir, power, equiv, gatesim, bench, coverage and
mutants. The main figures of the run are listed in the table below.

=================================  ====================  ===============
Figure                             Value                 Limit or goal
=================================  ====================  ===============
Setup slack, func, SS              +52.5 ps              0
Hold slack, func, FF               +9.0 ps               0
Hold slack, func, SS / TT          +26.4 / +17.5         0
Setup slack, shift, SS             +5,994 ps             0
Clock latency at SS (mean)         289 ps
Clock skew                         25.0 ps
Port register skew                 16.1 ps               30 ps
Clock slew at TT                   37.3 ps               60 ps
Static IR drop                     0.43% (3.0 mV)        0.5%
Power (workload, TT)               39.8 mW               (28.3 mW SRAMs)
Router and DRC violations          0 and 0               0
Cells placed / cell area           24,295 / 4,251 um2
Utilization                        54.9%
Wire length                        249,905 um
Bench rates                        136 / 136 Gb/s        136
First word / jumbo                 9 / 587 cycles        11 / 590
=================================  ====================  ===============

Figures through the SRAMs rest on the SRAM's typical-only view, derated by
10%, so they are estimates.

Diagnosis
=========

``port_buffers``: the scan stitch joins the last flop of each chain to its
``scan_out`` port. Where synthesis had left a port buffer (driven by a tie
cell) the flop drives that buffer, but ten of the twenty ``scan_out`` ports
had none, and the flop drove the port directly. The stitch now puts a
``BUFx2_ASAP7_75t_R`` between the flop and any such port.

``record``: the project had no recorded sign-off figures for the slice. They
are recorded with ``--record`` on the next whole run, after the fix.

A check of the routed database outside sign-off also found the SRAM clock
buffers weakened by repair. The buffer that clocks ``u_ring.g_bank[0]`` had
been resized to ``BUFx2`` and drove its 29 fF with a 177 ps slew at SS
(bank 3, 98 ps), while the register clock pins stayed under 53 ps. The
clocks check passed and reported 37.3 ps, so the SRAM clock pins are not
among those it judges, but the SRAM was clocked 57 ps after the registers. The SRAM clock
buffers are now ``BUFx12f``, placed beside the SRAM's clock pin and kept
from repair. Both misses stand in ``signoff/pending`` until the rerun.
