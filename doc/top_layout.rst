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

The top's units are guided by two fenced regions, which leave a band of
6 um free along each slice row. Synthesis keeps ``frag_regs``, ``frag_idalloc``, ``frag_alert`` and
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
                         with ``rst_n`` and the top's own 20 scan inputs beside it
South    1,330  M7       Per half, the lanes of its MAC port spread under its two
                         columns; each column's ``scan_out`` lanes under the slices'
                         own scan outputs; the top's 20 scan outputs at the middle;
                         ``mac_valid``, ``mac_ready`` and ``mac_last`` of a port
                         at the west end of the column that holds its merge
West     109    M6       ``s_axi_*``, ``axi_rst_n``, ``axi_phase`` and ``scan_en``
                         over the spine height, beside the registers
=======  =====  =======  ================================================================

The stream lanes then run straight down over the north row on M7, which the
slices leave free, and the wires to the south row continue across the
spine. The MAC lanes run south over the south row on M7. ``mac_ready``
enables the merge's clock gates, so its pin stands nearest the merge; from
the west end of the port's span it missed setup by 50 ps on global routes.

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
M7      0.544  3.6        VDD VSS  over each slice, crossing its M6 supply pins
M8      2.0    10.0       VDD VSS  over the die, outside the keep-out, offset 4.976
M9      2.0    10.0       VDD VSS  over the die, outside the keep-out, offset 2.0
======  =====  =========  =======  ===============================================

The slices' M6 supply pins (two pairs per 10.56 um) are reached by the M7
straps of a macro grid on every slice, which connect M6 to M7 and M7 to the
M8 mesh. A pair every 3.6 um at the widest width M7 allows takes about a
third of the M7 tracks over the slices; with a pair every 10.8 um a slice's
pins read 14 mV below the top's rows beside it, and with one every 2.7 um
the stream lanes that cross the north row on M7 missed setup (run top_08).
The M5 to M8 via stacks in the spine keep their V6 cuts 0.078 um apart and
their pads at most four cuts tall, as the deck asks (run top_07).

M8 and M9 are 2 um wide, the widest the layers allow, because sign-off
reads M9 at 0.4 ohm a square: with 1.6 um straps and bumps at a 40 um pitch
the drop reached 2.7% (run top_07). The gaps between M8 straps
are centred on the spine's edges (y 107.488 and 182.464 um, both 2.48
modulo 5), so no strap comes within 1.5 um of them. At an offset of 2.0 um
a strap crossed each edge, and its M5 to M8 via stacks stood beside the
slice pins there, which left 61 detailed-route violations (run top_06).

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

The grid is fed from a bump array only. Bumps stand on a 30 um pitch
centred on the die, with pads of 16 um, ``VDD`` and ``VSS`` alternating as
on a chessboard. Sites whose pad would reach within 2 um of the keep-out
are left out. Two ``VDDA`` bumps stand beside the sensor, west and east of
it at its mid-height, on the ``VDDA`` M9 straps of the keep-out. Each bump
becomes block pins on the M9 straps of its net under its pad, and the grid
generator's pins on the die edge are removed. The bump count of run top_08
is listed in the table below.

======  =====  ==========  ==================================================
Net     Bumps  Pin shapes  Position
======  =====  ==========  ==================================================
VDD     114    114         x = 410 + 30 (i + 0.5), y = 144.99 + 30 j, i + j even
VSS     114    228         the same grid, i + j odd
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
top's cells, and 1.5% for ``VDDA`` with the sensor drawing 0.5 mW. Sign-off
judges the top's share on the routed layout, each slice drawing the power
of its own run (39.8 mW) and the top's cells that of the workload, fed at
the bump pins. The figures of run top_09 are listed in the table below.

======  ==========  ==========  ========  ========================  ======
Net     Power (mW)  Drop (mV)   Drop (%)  Worst at                  Budget
======  ==========  ==========  ========  ========================  ======
VDD     332         10.3        1.47      slice 1 (102.2, 59.9)     1.5%
VSS     332         9.5         1.35      slice 7 (717.8, 60.3)     1.5%
VDDA    0.5         0.90        0.13      the sensor                1.5%
======  ==========  ==========  ========  ========================  ======

VDD is within 0.03% of its share, so any growth of the slices' power or a
sparser grid over them breaks it. The estimate of
``make -f tools/top.mk frag_top-ir`` (0.89% on VDD in run top_05) takes
M8 and M9 far less resistive than sign-off does and is no guide to the
figure above.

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

9 Scan
======

The flops are swapped for scan flops after the floorplan and every clock
gate's test enable is tied to ``scan_en``. After global placement the top's
5,786 scan flops are cut into 20 vertical strips of equal count, west to
east, and each strip becomes one chain, north along its west half and back
south along its east half, on the lanes ``scan_in`` and ``scan_out``
160 to 179. A chain never ends on the first stage of a reset synchronizer.
The slices' own lanes pass straight through to the slice pins. Run top_06
has chains of 289 and 290 flops, which the floorplan check traces in the
placed DEF.

10 Clock tree
=============

One tree is built from ``clk`` at the middle of the north edge. Its sinks are
the top's registers, the clock gates (among them the ``axi_clk`` divider
gate, whose branch the tree balances against the rest) and the eight slice
``clk`` pins and the sensor as block sinks. A slice's registers are clocked
by the latency its view states (about 280 ps at SS), so the tree reaches its
pin that much earlier. After the tree, a slice pin whose registers would
come more than 35 ps before the mean of the top's registers gets a
``BUFx4`` (about 40 ps) ahead of it. With a threshold of 20 ps, a slice
left 15 ps late took its scan outputs, which go straight to south-edge
ports, below zero (run top_07). The tree aims at
45 ps of slew at SS on register clock pins and 30 ps of skew. Clock gates
may be copied towards their registers.

The constraints are then read again with the tree built, so that the port
budgets count from the mean clock arrival, and setup at SS and hold at FF
are repaired with 10 ps of margin. ``scan_en`` stays free in the flow so
that the shift paths get hold repair; its setup is no path in ``func``.

Successive repairs leave slew buffers a few microns apart on the long nets
between ports and slice pins. On ``enc_data[242]`` seven of them took
140 ps. A buffer that only drives the next buffer within 10 um is removed
before the repair after the tree, and once more after the repair on global
routes where its path is within 50 ps of failing setup. On the global-route
database of run top_06 this moved the placement estimate of WNS from -64 to
-34 ps and TNS from -2,401 to -195 ps.

11 Routing and finishing
========================

Global routing uses M2 to M7 with a quarter of the tracks of M2 to M5 kept
back and a tenth of M6 and M7. The router's own cures against crosstalk on
nets into and over the slices are turned off: no limit asks for them, and at
global route they added 18,599 buffers and left overflow (run top_06). Setup
and hold are repaired on the global routes. Detailed routing with antenna
repair, filler cells and the final report with extracted parasitics read for
each corner follow. The GDS is the top's layout merged with the slice GDS;
the sensor is a black box without a layout.

12 Routed timing
================

The flow's final figures of run top_09 at each corner, on parasitics
extracted from the routed top and the slices and sensor by their views,
are listed in the table below. Sign-off times the same layout at SS, TT and
FF in both modes and finds no negative slack (run top_09).

=======  ==========  =========  ==========  =========
Corner   Setup WNS   Setup TNS  Hold WNS    Hold TNS
=======  ==========  =========  ==========  =========
SS       +16.9 ps    0          +23.2 ps    0
FF       +211.0 ps   0          +9.4 ps     0
=======  ==========  =========  ==========  =========

The closest setup endpoints are the pass-through paths between the stream
and scan ports and the slice pins, and the merges' ``mac_valid`` register
and clock-gate enables behind ``mac_ready``. A register stage on
``mac_ready`` with a one-beat skid buffer in ``frag_merge`` would take the
latter off the port budget; that is an RTL change and was not made.

13 Flow and checks
==================

``tools/top.mk`` runs the top from synthesis to GDS with the ORFS flow and
these scripts, one stage a call from the database that the stage before it
saved (``frag_top-place``, ``-cts``, ``-grt``, ``-route``, ``-fill``,
``-report``, ``-gds``, ``-final``). Synthesis keeps ``frag_slice`` a black
box whose ports come from its RTL, so the netlist and its early sign-off
need no slice view; layout takes the slice abstract, views and GDS. The
scripts are listed in the table below in the order in which they run.

======================  ==============================================================
Script                  Step
======================  ==============================================================
top_geometry.tcl        Figures shared by the others (sourced by each)
top_wire_rc.tcl         Wire estimates on M6 and M7, clock on M5 (every stage)
top_pins.tcl            Pins, at the floorplan
scan_swap.tcl           Scan flops and clock-gate test enables
top_macros.tcl          Slices, sensor, keep-out and routing blockages
top_rows.tcl            Spine rows, split at the keep-out, and taps
top_pdn.tcl             Core, slice and sensor grids
top_pdn_post.tcl        Sensor ground join and bump pins
top_regions.tcl         Unit regions before global placement
top_scan_stitch.tcl     The top's own scan chains, after global placement
top_resize.tcl          Fresh buffering after global placement
top_repair.tcl          Cell list and wire estimates of the last setup repair
top_cts_post.tcl        Slice clock balance, constraints read again, repair
top_buffer_chains.tcl   Buffers that only drive the next one (sourced)
top_grt_pre.tcl         Layer adjustments of global routing
top_grt_post.tcl        Buffer chains removed again and repair on global routes
top_stage_timing.tcl    Setup and hold at each corner after a stage
top_final_pre.tcl       Resistance of M8 and M9 before extraction
top_final_timing.tcl    Final timing with the parasitics read for each corner
top_timing.tcl          Placed timing at SS
top_route_estimate.tcl  Placed top timed on global routes
top_ir.tcl              Static drop estimate
top_image.tcl           Picture
======================  ==============================================================

``flow/checks/check_top_floorplan.py`` holds the placed DEF and the flow's
settings to this floorplan: the sensor in R0 or MX, no cell in its keep-out
and a placement blockage over it, on each of M1 to M7 no blockage gap but
the pin corridor, every pin on its edge and ``clk`` at the middle of the
north edge, the slice rows facing the spine, channels of at most 12 um with
no cells, routing up to M7, the units in their places, and the top's 20
scan chains traced from port to port with at most 350 flops each. It is
seen to fail on ``tests/cases/checks/top_floorplan_bad.def`` (run top_03),
which has no chain either.
