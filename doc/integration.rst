.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for placing mollendo-frag in the chip
.. ----------------------------------------------------------------------

===============================
mollendo-frag integration notes
===============================

mollendo-frag is delivered as one hard block, ``frag_top``, with eight
``frag_slice`` blocks and the droop and temperature sensor inside it. This
document lists what the chip must provide around it and how the hand-off
views are used. Ports, registers and behaviour are given in *mollendo-frag
interface specification*; outline, grid and bumps in *frag_top layout*.

Figures that depend on the layout name the run that made them. Runs
top_09 (the routed top of revision 1), slice_09 and slice_10 (the same
routed slice) and flat_02 are not the final databases of revision 2; the
figures are measured again on the final runs before release.

1 Views
=======

``make handoff`` writes the views of both levels into ``build/handoff/``
from the final databases, checks them (``make handoff-check``) and writes a
``README.txt`` there that lists every file, the script that made it and the
check that covers it, or says that none does. The views are listed in the
table below.

================  ==========================================  ==========================================
View              frag_top                                    frag_slice
================  ==========================================  ==========================================
GDS               ``frag_top.gds`` (slices merged)            ``frag_slice.gds``
LEF abstract      ``frag_top.lef``                            ``frag_slice.lef``, M6 bands open
Liberty           ``frag_top_{ss,tt,ff}.lib``                 ``frag_slice_{ss,tt,ff}.lib``
Netlist           ``frag_top.v``                              ``frag_slice.v``
Parasitics        ``frag_top.spef``                           ``frag_slice.spef``
Constraints       ``frag_top_{func,shift}.sdc``               ``frag_slice_{func,shift}.sdc``
Budgets           ``frag_top_budgets_{mode}_{ss,ff}.sdc``     ``frag_slice_budgets_{mode}_{ss,ff}.sdc``
================  ==========================================  ==========================================

The sensor's views (``droop_temp_sensor.lef``, ``droop_temp_sensor_{ss,tt,ff}.lib``,
the behavioural model with its package and the ports-only stub) are
written by the project from the sensor's data sheet and are copied into the
same folder. The sensor's GDS is merged by the chip team. The report of the
final flat timing run of both levels (worst setup and hold in each mode
and corner, with their paths, skew and latency) is copied into ``flat/``.

1.1 Use
-------

The views are used as follows.

- The LEF abstract places and routes the block in the chip. M1 to M7 are
  blocked over the whole die. The M8 and M9 straps of the grid are ports
  of ``VDD``, ``VSS`` and ``VDDA``, the bump pins are ports of class
  ``BUMP``, and M8 and M9 are otherwise open (section 3).
- The Liberty views time the block at SS, TT and FF. Each was written in a
  session of its own from extracted parasitics and the ``func`` SDC without
  ``set_driving_cell`` and without case analysis, so the scan arcs are in
  the view. Setup and hold arcs include the block's own 5% derate. The
  clock-to-output arcs carry none, since the chip's timer derates every
  cell arc, the block's included. Arcs through the SRAMs rest on their
  typical-only view with its 10% derate and are estimates.
- The budget files give the chip's logic its share of each path at the
  block's ports, in SDC that any timer reads (section 5).
- The netlists and parasitics of both levels time the block flat, with
  ``read_spef -path`` for each slice instance (``tools/flat.mk``).
- The mode SDCs are those the block was built and signed off with. Their
  port delays count from the mean clock arrival through the sign-off's SDC
  helper, so a timer without that helper reads the budget files instead.

1.2 Checks
----------

Each check runs in ``make handoff-check`` and was seen failing on a bad
input (``make check-selftest``). They are listed in the table below.

======================  ==============================================================  =====================
Check                   What is compared                                                Script
======================  ==============================================================  =====================
LEF                     Size, pin names, directions, layers and positions of each       ``lef_check.py``
                        level's LEF against its final DEF; at the top also the grid
                        straps, the bumps and the open M8 and M9
Liberty                 Setup and hold of 24 inputs and clock to output of 24 outputs   ``liberty_arcs.tcl``,
                        of each level at each corner against the timer on the routed    ``liberty_check.py``
                        database with its parasitics, within 2 ps
Sensor Liberty          Every setup, hold and clock-to-output table against the data    ``liberty_check.py``
                        sheet (90, 25 and 180 ps)
Flat timing             Worst slack of every mode and corner is not negative            ``flat_summary.py``
======================  ==============================================================  =====================

The top's netlist is covered by an equivalence proof only where the
sign-off report of the same layout holds a passing ``equiv`` check; the
README says so file by file. No check compares the parasitics with the
sign-off's own extraction, reads the budget files back into a timer, or
compares the sensor's views with a layout of the sensor, which is not
delivered. These files are listed as unchecked.

The checks were run on the databases of runs top_09 and slice_09. Every
check passed. The largest Liberty difference was 1.45 ps, on a
clock-to-output arc of the top at SS. The top's ``axi_rst_n`` is bounded by
``set_max_delay`` only and has no clock relation for the timer, while the
view gives it a setup arc to ``clk`` (-307 ps at SS), so that arc is
listed and not compared.

2 Placement in the chip
=======================

The block is 820 by 289.98 um in run top_09; revision 2 widens the spine
for the frame buffers. Streams enter on the north edge, the MAC outputs
leave on the south edge and AXI4-Lite is on the west edge, all on M7 except
the west edge on M6. ``clk`` enters at the middle of the north edge (x
410.0 um in run top_09). The block routes its signals on M1 to M7 and
carries its grid on M8 and M9.

The sensor stands in the spine with a 10 um cell-free keep-out around it
(x 385.004 to 435.004 um, y 112.476 to 177.476 um in run top_09). No signal
may be routed below M8 over the sensor or its keep-out. The block's
abstract blocks M1 to M7 over the whole die, so the chip cannot route there
in any case.

3 Supplies, bumps and routing over the block
============================================

The block is fed from a bump array above it only. ``VDD`` and ``VSS``
alternate on a 30 um pitch with 16 um pads, centred on the die, and no pad
comes within 2 um of the keep-out. ``VDDA`` (0.7 V), the sensor's own
analog supply, needs two bumps of its own beside the sensor, kept off the
core grid. The sensor shares ``VSS`` with the core in metal. The bumps of
run top_09 are listed in the table below.

======  =====  ==========================================================
Net     Bumps  Position
======  =====  ==========================================================
VDD     114    x = 410 + 30 (i + 0.5), y = 144.99 + 30 j um, i + j even
VSS     114    the same grid, i + j odd
VDDA    2      (387.0, 144.976) and (427.0, 144.976) um
======  =====  ==========================================================

Each bump lands on the M9 straps of its net under its pad, which are the
block's pins of class ``BUMP``. The M8 and M9 straps are 2 um wide, one
``VDD`` and one ``VSS`` strap in every 10 um, so 3 um gaps lie between
them. M8 runs east-west and M9 north-south. Over the keep-out, ``VDDA``
takes the core's ``VDD`` slots on M9 and has M8 straps of its own between
the sensor's supply bars.

The chip may route over the block on M8 and M9 only in the gaps between
the block's straps, along each layer's direction and at the layer's spacing
from the straps. Nothing of the chip may cross a strap on its own layer or
touch a bump pin. M1 to M7 are not available over the block.

4 Static drop
=============

The 2% drop target of each rail is shared out between the levels, since
their drops add: 0.5% inside a slice and 1.5% from the bumps to the slice
pins and the top's cells. ``VDDA`` has no slice share, and the top holds it
to 1.5% with the sensor drawing 0.5 mW. Sign-off takes the bumps as ideal
sources, so the drop of the chip's package and bumps comes on top of these
figures. The figures of ``make reports`` on runs top_09 and slice_09 are
listed in the table below.

======  ============  ============  ==========  ============
Rail    Top (share)   Slice         Sum         Target
======  ============  ============  ==========  ============
VDD     1.47% (1.5%)  0.31% (0.5%)  1.78%       2%
VSS     1.36% (1.5%)  0.26% (0.5%)  1.62%       2%
VDDA    0.13% (1.5%)  none          0.13%       2%
======  ============  ============  ==========  ============

Revision 2 adds 64 mW of frame-buffer SRAMs in the spine, with a grid of
their own, so the top's figures are measured again on its final run.

5 Clocks and budgets
====================

``clk`` is the only clock input. ``axi_clk`` is made inside the block from
``clk`` and is marked to the AXI master by ``axi_phase``. The AXI master
must run on ``clk`` and sample and drive the AXI4-Lite ports only at the
edges that ``axi_phase`` marks.

Every port budget counts from the mean arrival of its clock at the block's
registers. The budget files give that arrival as the clock's latency, with
the uncertainty that the budgets assume (28 ps setup, 8 ps hold), the port
drivers and loads, and each port's input or output delay. ``axi_clk``
stands there as a virtual clock of twice the core period. The budgets are
listed in the table below.

==========================  =========  ==========  ==================================
Ports                       Input      Output      Clock
==========================  =========  ==========  ==================================
``enc_*``, ``mac_ready``    425 ps     -           ``clk``
``mac_*``, ``enc_ready``    -          375 ps      ``clk``
``axi_phase``               -          375 ps      ``clk``
``s_axi_*``                 850 ps     850 ps      ``axi_clk`` (edges marked by
                                                   ``axi_phase``)
``scan_*`` in ``shift``     3,000 ps   3,000 ps    ``clk`` at 10 ns
==========================  =========  ==========  ==================================

The clock latencies of run top_09 are listed in the table below. The
insertion delay is the late arrival at the top's own flops, from the
``clk`` pin.

=======  ======  =====================  =======================
Clock    Corner  Mean arrival (budget)  Insertion delay
=======  ======  =====================  =======================
clk      SS      459.6 ps               479.1 to 505.2 ps
clk      FF      296.3 ps               303.4 to 329.2 ps
axi_clk  SS      453.0 ps               479.1 to 488.2 ps
axi_clk  FF      288.6 ps               303.5 to 312.7 ps
=======  ======  =====================  =======================

6 Resets
========

``rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each is
synchronized on ``clk`` inside the block. Each must be held for at least 8
cycles of ``clk`` (interface specification, section 5.4). The wire from
each reset pin to its synchronizer is bounded to one core period and is not
timed against a clock. ``rst_n`` must also reset the stream logic of the
encapsulation stage and of both MACs, because a core reset cuts off frames
on both streams.

7 Test
======

Scan is full. ``scan_en`` high shifts every register on ``clk`` at up to
100 MHz. ``scan_in`` and ``scan_out`` have 20 lanes for each slice (lanes
20 s to 20 s + 19) and the top's own lanes after them, each chain at most
350 flops long. Revision 2 gives the top 88 lanes of its own (interface
specification, section 3). Run dft_03 shifted all 180 chains of revision 1
(20 per slice and 20 of the top), 289 to 328 flops each, 58,218 scan
flops in all.

8 Rate
======

Each slice takes and gives 136 Gb/s. In revision 1 a MAC port carries one
frame at a time at the rate of the slice that sends it, 135.6 Gb/s with four
slices loaded (top bench ``workload``). Revision 2 buffers each slice's
frames so that a port carries its four slices (interface specification,
section 5.1).
