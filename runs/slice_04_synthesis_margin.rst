.. ----------------------------------------------------------------------
.. slice_04_synthesis_margin.rst
.. Synthesis timed with a late margin over the constraints
.. ----------------------------------------------------------------------

=========================================
slice_04: synthesis with a late margin
=========================================

The slice RTL of commit 41939c4 (in-order record release, five-stage
checksum) was synthesized and placed with the flow of commit 2d43e24, from
a clean export of that commit. Synthesis had called the clock met with no
time to spare, and the placed design missed by 19.0 ps on four endpoints::

   u_ingress.in_ready$_SDFF_PP0_/D            880.8  899.8  -19.0 (VIOLATED)
   u_csum.l4_total[18]$_DFFE_PP_/D            879.8  892.9  -13.1 (VIOLATED)
   u_csum.l4_total[17]$_DFFE_PP_/D            886.5  896.4   -9.9 (VIOLATED)
   u_ingress.first_base_sum[15]$_DFF_P_/D     865.4  868.3   -2.9 (VIOLATED)

All four are arithmetic. ``in_ready`` comes from the word count
``u_ingress.port_index`` through a compare of OR gates and a carry chain of
FAx1 and MAJ cells (20 levels), ``l4_total`` from the checksum's third
stage through two rows of FAx1 into a ripple carry, and ``first_base_sum``
from ``cut_first_length`` through a 16-bit ripple adder. Synthesis builds
these as ripple chains wherever its estimate shows slack, and placement
wires and port buffers then cost them about 20 ps more.

Synthesis now times with a late derate of 10% on cells and nets, 5% above
the constraints (``tools/synth.tcl``, commit 2703e1c). Lowering the leakage
price of SLVT cells instead (0.1 for 0.25) was tried and rejected. The table
below gives the placed setup timing at SS for two placement seeds.

==================================  ==========  ==============  ==============  ========
Synthesis                           Area (um2)  Seed 1 WNS/TNS  Seed 2 WNS/TNS  SLVT
==================================  ==========  ==============  ==============  ========
Derate as constraints (5%)          8,765.4     -19.0 / -44.9   -20.7 / -59.1   0.2%
Leakage price 0.1                   8,762.7     -53.4 / -107.6  -0.4 / -0.4     1.1%
Late derate 10%                     8,771.5     +8.2 / 0        +25.3 / 0       0.3%
Leakage price 0.1 and derate 10%    8,769.2     -69.7 / -379.3  (not run)       1.4%
==================================  ==========  ==============  ==============  ========

With the margin, the slice meets 941 ps after placement at both seeds. The
closest endpoints of seed 1 are the planner's ``next_length[14]`` (+8.2 ps),
``in_ready`` (+11.4 ps) and ``u_ring.read_pointer[10]`` (+18.5 ps); at
seed 2 they are ``u_ring.words_left[10]`` (+25.3 ps) and
``first_base_sum[15]`` (+32.8 ps). The netlist has 18,366 cells and
6,651 registers, the placed design 9,628 um2 of cells with the SRAMs
(53.2%), and 4.4% of its cells are SLVT.

Not run: clock tree, timing repair and routing. Ideal clocks and placement
wire estimates, so the figures are estimates.
