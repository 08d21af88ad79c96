.. ----------------------------------------------------------------------
.. jumbo_03_first_full_pass.rst
.. First full pass of the derivative: routing, GDS and sign-off
.. ----------------------------------------------------------------------

==================================================
jumbo_03: first full pass of the derivative
==================================================

The layout of run jumbo_02 was taken through detailed routing, filling,
extraction, the final report and the GDS merge with
``make frag_top_jumbo-route`` to ``-final`` at six threads, and judged by
a whole sign-off run, ``signoff run signoff/frag_top_jumbo.toml -j 6``, with
the views of run slice_10. Two passes were made.

1 Pass 1: strap ends in the sensor's corridor
=============================================

Detailed routing took 23 s and left two faults, both on M5 at the north
edge of the sensor's keep-out, in its pin corridor::

   violation type: Short         srcs: net:VSS net:clknet_leaf_417_clk   (404.448, 243.517) M5
   violation type: Metal Spacing srcs: net:_02779_ net:VSS               (411.528, 243.517) M5

The spine's M5 straps over the sensor stop on the first rail beyond the
keep-out. In the taller spine the keep-out's north edge (y 243.524 um) lies
16 nm below a VSS rail, so the VSS straps' ends and their rail vias reached
7 nm into the keep-out; in release 1.x the first rail lies 0.23 um beyond
the edge. The extraction after routing then stopped on the short. The
derivative's ``flow/jumbo/pdn_post.tcl`` cuts strap ends within 0.5 um of
either keep-out edge back to that distance. The next route had no fault,
the flow's final report read -0.5 ps setup at SS and -3.7 ps hold, and a
whole sign-off run of that layout failed ``grid``: the via stacks of the
cut straps had gone, but their M3 pieces stayed, cut off from the grid
(14 of ``VDD``, 20 of ``VSS``). It also failed ``slack`` on one hold end
(-4.7 ps, a scan hop between two registers of buffer 6), and ``bench`` on
release 1.1's bench (below). Lock, size, design, structure, placement,
equivalence, crossings, rtl, parasitics, electrical, corners and LVS
passed. The run was stopped after LVS, and the script now takes the
stacks' metal pieces with them.

2 Pass 2
========

The layout kept was made at commit 6abc68d from the same RTL and scripts
with the grid fix. The flow's figures at each stage are listed below.

==============  ===========  ===========  ==========  ==========
Stage           Setup SS     Setup FF     Hold SS     Hold FF
==============  ===========  ===========  ==========  ==========
Placement       +72.2 ps                  +56.9 ps
Clock tree      +22.9 ps     +159.8 ps    +19.3 ps    +9.6 ps
Global route    +2.5 ps      +147.2 ps    +24.1 ps    +11.3 ps
Final           +24.6 ps     +201.6 ps    +5.0 ps     -2.9 ps
==============  ===========  ===========  ==========  ==========

Detailed routing left no fault. The flow's worst hold end at FF is the
stream input ``enc_last[7]`` into the stage of slice 7 (-2.9 ps).

3 Whole sign-off run
====================

``signoff run signoff/frag_top_jumbo.toml -j 6`` on the kept layout ran
from 21:42 UTC for 92 minutes, its largest process at 26.5 GB (two earlier starts beside the clean run of
make_03 were stopped by the kernel's out-of-memory killer, which was told
to take them first) and gave::

   SIGNOFF FAIL frag_top_jumbo (not signed off): 22 passed; failed: bench,
   coverage, mutants, gatesim, power, ir, goals, record

The layout passes every check of its own: lock, size, design, structure,
placement, equivalence, crossings, rtl, grid, parasitics, electrical,
macros, corners, slack, LVS, exceptions, clocks, constraints, SDC,
routing, DRC and levels. The figures are listed in the table below.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Setup, func, SS                  +21.1 ps
Hold, func, FF                   +1.9 ps
Setup / hold, shift              +822.5 / +0.4 ps
Clock slew, skew, port skew      37.8 ps, 54.7 ps, 34.2 ps
Cells at synthesis               62,316 (limit 72,000)
Placed cells, cell area          99,860, 15,384 um2
Wire length                      2,107,818 um
DRC                              0
Die                              820.0 x 420.2 um, 344,564 um2
===============================  ==========================================

The run read the bench of release 1.1, since the derivative's bench patch
was not yet written: four of its fifteen runs failed on the derivative's
``VERSION`` (0x46520200) and on expectations of 64-row buffers, and every
check that runs the workload on the RTL or the netlists (coverage,
mutants, gate-level simulation, power and drop) failed with them, as did
the MAC rate goals of the workload. ``record`` fails because
``runs/signoff.csv`` holds no row of the derivative yet. The long-frame
goals passed at 454.3 Gb/s on release 1.1's short window.

4 Flat timing and own checks
============================

Flat timing of the derivative's top with the slices of run slice_10
(``make frag_top_jumbo-checks``'s first step, with the frame-buffer SRAM's
view read, which release 1.x's flat timing leaves out) gives:

=======  ======  =====  =============================================================
Mode     Corner  Check  Worst
=======  ======  =====  =============================================================
func     SS      setup  +8.1 ps, ``enc_desc[470]`` into the stage of slice 7
func     FF      hold   -6.4 ps, ``enc_last[7]`` into the stage of slice 7 (3 ends miss)
shift    SS      setup  +822.5 ps
shift    FF      hold   -6.7 ps, the same end
=======  ======  =====  =============================================================

The hold misses are inputs into the stream stage of slice 7 and two scan
inputs of buffer 7, all near the north edge, whose clock leaves come early.
Flat timing counts the slices' registers into the mean clock arrival from
which the port budgets count, so it reads them 8 ps below sign-off (+1.9
ps); they are listed in ``signoff/pending``.

The other own checks pass on the layout: the scan shift of all 248 chains
(75,742 scan flops; the 32 spare flops stand outside them), the four-state
check after an 8-cycle reset, the alert latency of 3 cycles at every slice,
the keep-out wire check, SLVT at 6.0% of the top's cells, and the floorplan
check on the placed DEF (31 of 31). The drop report passes on the second
run's drop (run jumbo_04).

.. image:: ../doc/images/frag_top_jumbo_routed.png

The picture shows the routed derivative of this run (``make
frag_top_jumbo-image``): the slices (olive) in two rows, the sixteen
``fakeram7_256x256`` (pink) in pairs in the taller spine with their
buffers' logic (purple), the registers (green) at the west end with the
scan lane slot, the allocator (blue) beside the sensor (red), and the two
merges (teal).
