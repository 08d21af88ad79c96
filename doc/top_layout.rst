.. ----------------------------------------------------------------------
.. top_layout.rst
.. Outline, spine, sensor, pins, grid and bumps of the top
.. ----------------------------------------------------------------------

================
frag_top layout
================

``frag_top`` places eight hardened ``frag_slice`` blocks in two rows around
a central spine. The spine holds the top's own logic (about 18,000 cells)
and the ``droop_temp_sensor`` black box with its keep-out. The top routes
signals on M1 to M7 and carries its power grid on M8 and M9, fed from a
bump array. The ports are defined in *mollendo-frag interface
specification*, section 2.2, and the slice abstract in *frag_slice layout*.

.. image:: images/frag_top_placed.png

The picture shows the placed top of run top_05, with the placement density
of the spine in colour. The dense blocks at the west end and just west of
the sensor are the register and allocator regions of section 4.

1 Outline
=========

1.1 Derivation
--------------

The height is two slice rows and the spine. The sensor stands upright,
because a finished FinFET layout cannot be turned by a quarter turn, so its
45 um height and a keep-out of 10 um above and below it take 65 um. A
routing lane of about 5 um between the keep-out and each slice row carries
the sensor's nets out of its pin corridor and lets east-west wires pass the
sensor. The width is four slices, three plain channels and two margins. The
figures are listed in the table below.

=====================================  ===============  ===================================
Item                                   Value (um)       Source
=====================================  ===============  ===================================
Slice outline                          196.56 x 95.04   slice abstract
Sensor outline                         30 x 45          sensor abstract
Keep-out around the sensor             10               specification
Routing lane above and below           4.988            rounded to the M6 track grid
Spine height                           74.976           45 + 2 x 10 + 2 x 4.988
Rows of slices plus spine              265.056          2 x 95.04 + 74.976
Die height                             289.98           1,074 rows of 0.27 um
Channel between slices                 8.64             at most 12
Row of four slices                     812.16           4 x 196.56 + 3 x 8.64
Die width                              820.0            margins of 3.888 and 3.952
=====================================  ===============  ===================================

The slices are 6.56 um wider than the 190 um of the plan, so the die is
820 um wide rather than about 810 um. The channels are kept at 8.64 um,
wide enough for the clock and the few wires that pass between slices, since
no slice pin lies within 35 um of either end of the port edge.

1.2 Grids
---------

Every position is snapped so that the blocks meet the top's routing
tracks. A slice column starts on a multiple of 0.144 um, the common pitch of
the M3 and M5 tracks that carry the slice pins, so the pins land on the
top's tracks in R0 and in MX. The open M6 bands of a slice must meet the
top's M6 tracks (pitch 0.064 um, offset 0.016 um), so a north-row slice
(R0) starts on a multiple of 0.064 um and a south-row slice (MX) at 0.032 um
modulo 0.064 um. The sensor pins lie on multiples of 0.048 um in its own
frame, so its x is 0.012 um modulo 0.048 um, on the top's M5 tracks. All
figures are derived by ``flow/scripts/top_geometry.tcl`` from the die, the
two masters and the ``TOP_*`` settings of ``flow/top/config.mk``.

1.3 Result
----------

The outline of run top_05 is listed in the table below.

=========================  ====================================  ==================
Item                       Value                                 Note
=========================  ====================================  ==================
Die                        820.0 x 289.98 um                     origin lower left
South row                  y 12.448 to 107.488 um, MX            port edge north
Spine                      y 107.488 to 182.464 um               74.976 um
North row                  y 182.464 to 277.504 um, R0           port edge south
Columns                    x 3.888, 209.088, 414.288, 619.488    196.56 um each
Spine rows                 y 108.568 to 181.384 um, 510 rows     split at keep-out
Spine free area            59,334 um2
Standard cells (placed)    4,461 um2                             run top_05
=========================  ====================================  ==================

2 Slice rows
============

The slices west of the sensor (index below (S+1)/2) feed MAC port 0 and fill
the two west columns, the others feed port 1 and fill the two east columns.
Within a half, slice 2k is in the north row and slice 2k+1 in the south row
of column k. The placement of run top_05 is listed in the table below.

========  ======  =============  ==========  ===========
Slice     Column  Row            Origin x    Orientation
========  ======  =============  ==========  ===========
0, 1      0       north, south   3.888       R0, MX
2, 3      1       north, south   209.088     R0, MX
4, 5      2       north, south   414.288     R0, MX
6, 7      3       north, south   619.488     R0, MX
========  ======  =============  ==========  ===========

The channels, the margins and the strips above and below the slice rows have
no placement rows, so they stay plain. The top's cells lie only in the
spine, whose rows keep 1.08 um from the slice edges.

3 Sensor
========

3.1 Placement and keep-out
--------------------------

The sensor is placed in R0 at (395.004, 122.476) um, centred on the middle
channel and in the spine. Its pin edge faces north, so its pin corridor
leaves through the lane above it. A hard placement blockage covers the
keep-out, x 385.004 to 435.004 um and y 112.476 to 177.476 um, and no row
reaches into it.

3.2 Routing blockages and pin corridor
--------------------------------------

Routing blockages on each of M1 to M7 cover the sensor and its keep-out in
three rectangles, which leave one gap: the pin corridor, from x 397.900 to
422.108 um (the span of the sensor's signal pins with 0.5 um on each side)
and from 0.3 um inside the sensor's pin edge (y 167.176 um) to the top of
the keep-out (y 177.476 um). The corridor is closed on three sides, so no
net can pass through it, and no cell can stand in it, so only the sensor's
own nets enter it. M8 and M9 are free for the sensor's supply. East-west
wires pass the sensor in the lanes above and below the keep-out, or over
the slices on their open M6 bands.

4 Spine logic
=============

The top's units are guided by two fenced regions over the full spine
height. Synthesis keeps ``frag_regs``, ``frag_idalloc``, ``frag_alert`` and
``frag_merge`` whole, so every cell of these units carries the unit's
instance name and joins its region. The regions are listed in the table
below.

===========  ==================  ==================================================
Region       x (um)              Cells
===========  ==================  ==================================================
registers    0 to 100            ``u_regs``, the AXI clock divider, the AXI reset
                                 synchronizer (next to the AXI pins)
allocator    315.004 to 385.004  ``u_idalloc`` and ``u_alert``, just west of the
                                 sensor, within reach of every slice
===========  ==================  ==================================================

The two merges are not fenced. Each takes the output ports of the slices of
its own half and lands there (run top_05: ``u_merge_west`` centred at
x 255 um, ``u_merge_east`` at x 639 um). The core reset synchronizer is not
fenced and follows its loads towards the register region.

Global placement is timing driven at a density of 0.45. It leaves the
buffers of each of its repairs in the netlist, and on the identifier
broadcast to the slices these piled up into chains of twenty buffers (run
top_02). All buffers are therefore removed after global placement, the ports
are buffered again with the RVT ``BUFx2``, and the repair that follows
buffers each net anew. A
setup repair follows detailed placement. Wires are estimated on M6 and M7,
which carry most of the top's wire length over the slices.

5 Pins
======

Each port lies on the edge that the specification gives it, over the
slices it serves. The edges are listed in the table below.

=======  =====  =======  ================================================================
Edge     Pins   Layer    Order
=======  =====  =======  ================================================================
North    1,766  M7       Per column, the ``enc_*`` and ``scan_in`` lanes of its two
                         slices alternating in the order of the slice pins, spread
                         10 um beyond those pins; ``clk`` at the middle (x 410.0 um)
                         with ``rst_n`` and the top's own 12 scan inputs beside it
South    1,330  M7       Per half, the lanes of its MAC port spread under its two
                         columns; each column's ``scan_out`` lanes under the slices'
                         own scan outputs; the top's 12 scan outputs at the middle
West     109    M6       ``s_axi_*``, ``axi_rst_n``, ``axi_phase`` and ``scan_en``
                         over the spine height, beside the registers
=======  =====  =======  ================================================================

The stream lanes then run straight down over the north row on M7, which the
slices leave free, and the wires to the south row continue across the
spine. The MAC lanes run south over the south row on M7.

6 Power grid and bumps
======================

6.1 Core grid
-------------

The grid of ``flow/scripts/top_pdn.tcl`` is listed in the table below.
Widths and pitches are in um; a pitch is that of one VDD and VSS pair.

======  =====  =========  =======  ===============================================
Layer   Width  Pitch      Nets     Where
======  =====  =========  =======  ===============================================
M1, M2  0.018  0.54       VDD VSS  rails of the spine rows
M5      0.12   10.8       VDD VSS  over the spine, to the rails by stacked vias
M7      0.544  10.8       VDD VSS  over each slice, crossing its M6 supply pins
M8      1.6    10.0       VDD VSS  over the die, outside the keep-out
M9      1.6    10.0       VDD VSS  over the die, outside the keep-out
======  =====  =========  =======  ===============================================

The slices' M6 supply pins (two pairs per 10.56 um) are reached by the M7
straps of a macro grid on every slice, which connect M6 to M7 and M7 to the
M8 mesh.

6.2 Sensor supply
-----------------

``VDDA`` has a region of its own over the keep-out, so the core mesh stops
at the keep-out and never touches it. There, M9 straps stand in the core's
slots (``VDDA`` where the core has ``VDD``, ``VSS`` where it has ``VSS``)
and M8 straps of ``VDDA`` and ``VSS`` run between the sensor's own M8 supply
bars. A macro grid on the sensor joins its M8 bars to the M9 straps above
them. The grid generator keeps a region's grid apart from the core grid, so
``flow/scripts/top_pdn_post.tcl`` joins the sensor's ``VSS`` straps to the
core ``VSS`` straps in the same slots above and below the keep-out with M9
of the same width. The sensor thus shares ``VSS`` with the core in metal,
and ``VDDA`` stays on its own straps.

6.3 Bumps
---------

The grid is fed from a bump array only. Bumps stand on a 40 um pitch
centred on the die, with pads of 16 um, ``VDD`` and ``VSS`` alternating as
on a chessboard. Sites whose pad would reach within 2 um of the keep-out
are left out. Two ``VDDA`` bumps stand beside the sensor, west and east of
it at its mid-height, on the ``VDDA`` M9 straps of the keep-out. Each bump
becomes block pins on the M9 straps of its net under its pad, and the grid
generator's pins on the die edge are removed. The bump count of run top_05
is listed in the table below.

======  =====  ==========  ==================================================
Net     Bumps  Pin shapes  Position
======  =====  ==========  ==================================================
VDD     67     134         x = 410 + 40 (i + 0.5), y = 144.99 + 40 j, i + j even
VSS     67     67          the same grid, i + j odd
VDDA    2      2           (387.0, 144.976) and (427.0, 144.976) um
======  =====  ==========  ==================================================

Sign-off feeds a net over its block pins on their highest layer, so the
bumps are its sources. The flow also writes the same points as
``power.sources`` lines (``frag_top_bumps.toml`` in the flow's results) for
a sign-off configuration that names them.

7 Static drop
=============

The 2% drop budget is shared out between the levels, since their drops
add: 0.5% inside a slice, 1.5% from the bumps to the slice pins and the
top's cells, and 1.5% for ``VDDA`` with the sensor drawing 0.5 mW. An
estimate of the top's share is made by ``make -f tools/top.mk frag_top-ir``
at TT (0.7 V), each slice taken at 40 mW until its own run gives its power,
and the top's cells by their Liberty with default activity. The results of
run top_05 are listed in the table below.

======  ==========  ==========  ========  ======
Net     Power (mW)  Drop (mV)   Drop (%)  Budget
======  ==========  ==========  ========  ======
VDD     326         6.3         0.89      1.5%
VSS     326         6.7         0.95      1.5%
VDDA    0.5         0.66        0.09      1.5%
======  ==========  ==========  ========  ======

These are estimates, on an assumed slice power. The sign-off drop comes from
the workload's activity on the routed layout.

8 Placed timing
===============

Setup is timed at SS (0.63 V, 100 C) in the ``func`` mode with ideal clocks,
the slices and the sensor by their SS views, and placement wire estimates
on M6 and M7. The figures of run top_05 are listed in the table below.

====================================  ==========
Paths                                 Slack (ps)
====================================  ==========
Inputs to registers and slice pins    +93.8
Registers and slices to outputs       +60.9
Register to register                  +146.5
Alert register to every slice stall   +264.2
Worst setup (WNS), total (TNS)        +60.9, 0
Worst hold                            +51.2
====================================  ==========

Timed on global routes instead, with the router's layers, the worst setup
slack is -143.0 ps (TNS -2,061 ps). The misses are the identifier broadcast
from the allocator to the east slices (about 400 um), the status pulses of
the east slices to the registers at the west end (about 650 um, run top_02)
and the merge's word select to its beat registers. Which of them leads
changes from run to run. Routing must keep these nets on M6 and M7, or the
status pulses can take a register stage near the slices, since their counts
have no latency limit. The placed slack itself moves by some 20 ps with
changes that should not matter (run top_05), so a figure within 20 ps of
zero is neither a pass nor a miss.

9 Flow and checks
=================

``tools/top.mk`` runs the top from synthesis through placement with the
ORFS flow and these scripts. Synthesis keeps ``frag_slice`` a black box
whose ports come from its RTL, so the netlist and its early sign-off need no
slice view; layout takes the slice abstract and views. The scripts are
listed in the table below in the order in which they run.

======================  ==============================================================
Script                  Step
======================  ==============================================================
top_geometry.tcl        Figures shared by the others (sourced by each)
top_pins.tcl            Pins, at the floorplan
top_macros.tcl          Slices, sensor, keep-out and routing blockages
top_rows.tcl            Spine rows, split at the keep-out, and taps
top_pdn.tcl             Core, slice and sensor grids
top_pdn_post.tcl        Sensor ground join and bump pins
top_regions.tcl         Unit regions before global placement
top_resize.tcl          Fresh buffering after global placement
top_repair.tcl          Cell list and wire estimates of the last setup repair
top_wire_rc.tcl         Wire estimates on M6 and M7
top_timing.tcl          Placed timing at SS
top_route_estimate.tcl  The same on global routes
top_ir.tcl              Static drop estimate
top_image.tcl           Picture
======================  ==============================================================

``flow/checks/check_top_floorplan.py`` holds the placed DEF and the flow's
settings to this floorplan: the sensor in R0 or MX, no cell in its keep-out
and a placement blockage over it, on each of M1 to M7 no blockage gap but
the pin corridor, every pin on its edge and ``clk`` at the middle of the
north edge, the slice rows facing the spine, channels of at most 12 um with
no cells, routing up to M7, and the units in their places. It is seen to
fail on ``tests/cases/checks/top_floorplan_bad.def`` (run top_03).
