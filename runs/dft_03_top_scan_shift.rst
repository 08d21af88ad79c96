.. ----------------------------------------------------------------------
.. dft_03_top_scan_shift.rst
.. Scan shift simulation of the routed top with its slices
.. ----------------------------------------------------------------------

====================================================
dft_03: scan shift through the routed top and slices
====================================================

The routed netlist of the top from run top_06 (RTL commit 68e4ce3, flow
commit ea9aca1) was simulated together with the routed netlist of the slice
from run slice_09 (RTL commit e4cf979). The top's netlist holds the eight
``frag_slice`` instances as references, and the slice's netlist fills them
in. The run used the platform's Verilog cell models without timing, the
SRAM model, the sensor's empty pin stub and the testbench
``tb/scan_shift_tb.sv``::

   make -f tools/dft_top.mk frag_top-scan-shift frag_top-scan-shift-selftest

The testbench and ``flow/checks/scan_shift.py`` are those of run dft_02,
unchanged for the shift. With ``scan_en`` high, a pseudo-random stream is
shifted into all 180 lanes of ``scan_in`` for 956 cycles at 100 MHz, from
unknown flop values. Every lane must give its own stream back after exactly
its length, inverted when the length is odd, and no longer than 350 flops.
The lengths must add up to the scan flops of the top and its eight slices,
which the script counts in the two netlists (5,786 and 8 x 6,554).

Every chain passed, and the simulation took 4 s (12 s with the file
preparation and the trace below). The table below gives the lengths.

=========================  ======  ========  ======================
Lanes                      Length  Returned  Chains
=========================  ======  ========  ======================
0 to 159, slice chains     327     inverted  48 (6 in each slice)
0 to 159, slice chains     328     true      112
160 to 179, top chains     289     inverted  14
160 to 179, top chains     290     true      6
All 180                    58,218            all 58,218 scan flops
=========================  ======  ========  ======================

1 Chain ends
============

A new ``trace`` step of the script walks each lane back from its
``scan_out`` port through buffers, scan flops (QN to SI) and slice pins to
the ``scan_in`` port that feeds it. Every slice lane 20s+j runs through
``u_slice[s]`` on its own ``scan_out[j]``, and every top chain starts at
its own port. The traced lengths of the top chains equal the simulated
ones. The last flop of a chain is the one that drives ``scan_out``, and no
top chain ends on the first stage of a synchronizer (``stage1`` of the
synchronizer wrapper). The two reset synchronizers lie inside chains, as
the table below shows (position counted from ``scan_in``).

===========================  =====  ========
Flop                         Chain  Position
===========================  =====  ========
``u_axi_reset`` stage 1      160    60 of 289
``u_axi_reset`` stage 2      160    54 of 289
``u_core_reset`` stage 1     173    105 of 290
``u_core_reset`` stage 2     164    145 of 289
===========================  =====  ========

The top chains start and end as the trace reports them below.

=====  ======  ==============================================  ==============================================
Chain  Length  First flop                                      Last flop
=====  ======  ==============================================  ==============================================
160    289     ``u_regs/g_slice[7].u_packets.count[16]``       ``u_regs/g_slice[7].u_fragments.count[20]``
161    289     ``u_regs/g_slice[7].u_fragments.count[21]``     ``u_regs/g_slice[3].u_packets.count[8]``
162    289     ``u_regs/g_slice[7].u_fragments.count[14]``     ``u_regs/packet_event[3]``
163    290     ``u_regs/write_addr[5]``                        ``u_regs/write_data[16]``
164    289     ``u_merge_west/mac_keep[49]``                   ``u_merge_west/held_data[1][104]``
165    289     ``u_merge_west/held_data[1][112]``              ``u_merge_west/mac_data[391]``
166    290     ``u_merge_west/mac_data[75]``                   ``u_merge_west/mac_data[72]``
167    289     ``u_merge_west/mac_data[218]``                  ``u_merge_west/mac_data[241]``
168    289     ``u_merge_west/mac_data[112]``                  ``u_merge_west/mac_data[367]``
169    290     ``u_idalloc/counter[5][18]``                    ``u_idalloc/counter[0][23]``
170    289     ``u_idalloc/counter[8][23]``                    ``u_idalloc/counter[13][18]``
171    289     ``u_idalloc/counter[0][30]``                    ``u_idalloc/counter[2][26]``
172    289     ``u_idalloc/counter[14][30]``                   ``u_idalloc/counter[15][24]``
173    290     ``u_merge_west/held_data[3][76]``               ``u_merge_west/held_data[3][84]``
174    289     ``u_merge_east/mac_keep[38]``                   ``u_merge_east/mac_keep[61]``
175    289     ``u_merge_east/held_data[1][100]``              ``u_merge_east/mac_data[134]``
176    290     ``u_merge_east/mac_data[256]``                  ``u_merge_east/mac_data[88]``
177    289     ``u_merge_east/mac_data[393]``                  ``u_merge_east/mac_data[243]``
178    289     ``u_merge_east/mac_data[250]``                  ``u_merge_east/mac_data[382]``
179    290     ``u_merge_east/held_data[3][90]``               ``u_merge_east/mac_data[510]``
=====  ======  ==============================================  ==============================================

At the top, 25 of the 160 slice lanes pass through a pair of inverters
between a port and a slice pin, which repair inserted. The trace follows
them, and the simulation checks the polarity that results.

2 Damaged netlists
==================

The selftest makes two copies of the top's netlist. In the first, the
input buffer of ``scan_in[165]`` takes ``scan_in[166]``
(``tests/cases/checks/scan_shift_top_cut_chain.sed``), so top chain 165 is
cut from its port. Its stream never returns, its 289 flops are missing from
the total, and the shift fails::

   scan_shift: chain 165 FAIL pattern not returned within 700 shifts
   scan_shift: total 57929 of 58218 scan flops FAIL
   SCAN SHIFT FAIL: 2 failures

In the second, the output buffer of ``scan_out[170]`` is fed from the
core reset synchronizer's first stage
(``tests/cases/checks/scan_shift_sync_end.py``), and the trace fails::

   scan_trace: chain 170 FAIL ends on the synchronizer first stage u_core_reset.u_sync.stage1$_DFF_P_; fed from scan_in[173]
   scan_shift: FAIL 1 of 180 chains traced with faults

The slice's own targets (``frag_slice-scan-shift`` and its selftest, run
dft_02) were run again after the script gained the trace step, and still
pass and fail as before.

3 Not checked
=============

The simulation has no delays, so hold on the shift paths of the routed
clock tree is left to timing sign-off in the shift mode. Capture with
``scan_en`` low was not simulated. The sensor is an empty stub, since no
chain passes it. The run covers the top of run top_06. A rebuild of the top
was in progress in another build folder during this run, and its netlist
was not simulated.
