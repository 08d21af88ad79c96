.. ----------------------------------------------------------------------
.. top_layout.rst
.. Outline, spine, sensor, pins, grid and bumps of the top
.. ----------------------------------------------------------------------

================
frag_top layout
================

``frag_top`` places eight hardened ``frag_slice`` blocks in two rows around
a central spine. The spine holds the top's own logic (about 21,000
registers and 56,000 cells after synthesis), a frame buffer of two
``fakeram7_64x256`` SRAMs for each slice and the ``droop_temp_sensor``
black box with its keep-out. The top routes signals on M1 to M7 and
carries its power grid on M8 and M9, fed from a bump array. The ports are
defined in *mollendo-frag interface specification*, section 2.2, the frame
buffers in its section 5.1, and the slice abstract in *frag_slice layout*.

.. image:: images/frag_top_placed.png

The picture shows the placed top of run top_10, with the placement density
of the spine in colour.

1 Outline
=========

1.1 Derivation
--------------

The height is two slice rows and the spine. The spine holds two tiers of
SRAM pairs, one tier along each slice row, with a middle channel between
them. An SRAM is 46.8 um tall, and at least 9.7 um separate it from its
slice row, where the wires of the slice pins turn and the first repeaters
of the stream lanes stand. That strip is deep enough to hold one M8 strap
of each supply beside the gap centred on the slice edge (section 7.1). The middle channel carries the rows of the
buffers to their merges and the wires along the spine, and it is at least
27 um. The sensor upright with its keep-out takes 65 um and fits beside
the tiers. The spine height is rounded up to a multiple of the 5 um step
of the M8 straps, so that the gaps between them lie on both spine edges
(section 7.1). The width is four slices, three plain channels and two
margins, as in revision 1. The figures are listed in the table below.

=====================================  ===============  ===================================
Item                                   Value (um)       Source
=====================================  ===============  ===================================
Slice outline                          196.56 x 95.04   slice abstract
SRAM outline                           33.25 x 46.8     SRAM abstract
Sensor with keep-out                   50 x 65          sensor abstract, specification
Two tiers of SRAMs                     93.6             2 x 46.8
SRAM to slice row, least               9.7              2 x 9.7 in the spine, section 7.1
Middle channel, least                  27.0             run fp2, global route
Spine height                           140.0            140.0, a multiple of 5, M6 grid
Rows of slices plus spine              330.08           2 x 95.04 + 140.0
Die height                             345.2            margins of 7.968 and 7.152
Channel between slices                 8.64             at most 12
Row of four slices                     812.16           4 x 196.56 + 3 x 8.64
Die width                              820.0            margins of 3.888 and 3.952
=====================================  ===============  ===================================

With a middle channel of 23.4 um (spine 125 um) global routing left four
cells of one track over capacity at the ends of the pairs, where the rows
of the buffers turn towards the merges. At 29.9 um it left none (run fp2).
With strips of 3 um between the tiers and the slice rows the rails under
the SRAMs met no M8 strap, and cells there read 3.7% of VDD drop and 6.7%
of VSS drop at sign-off. The strips were deepened to 9.7 um within the same
die, which leaves a middle channel of 25.56 um, and the routed top has no
detailed-route violation (run top_10). The die is 55.2 um taller than in
revision 1 (289.98 um), and the slices
are 6.56 um wider than the 190 um of the plan, so the die is 820 um wide.
The channels stay at 8.64 um, wide enough for the clock and the few wires
that pass between slices, since no slice pin lies within 35 um of either
end of the port edge.

1.2 Grids
---------

Every position is snapped so that the blocks meet the top's routing
tracks. A slice column starts on a multiple of 0.144 um, the common pitch of
the M3 and M5 tracks that carry the slice pins, so the pins land on the
top's tracks in R0 and in MX. The open M6 bands of a slice must meet the
top's M6 tracks (pitch 0.064 um, offset 0.016 um), so a north-row slice
(R0) starts on a multiple of 0.064 um and a south-row slice (MX) at 0.032 um
modulo 0.064 um. The sensor pins lie on multiples of 0.048 um in its own
frame, so its x is 0.012 um modulo 0.048 um, on the top's M5 tracks. The
SRAM grids are given in section 3.2. Of the places of the slice rows on
their grid within a micron of the die's centre, the one whose SRAM tiers
come nearest their rows is taken. All figures are derived by
``flow/scripts/top_geometry.tcl`` from the die, the three masters and the
``TOP_*`` settings of ``flow/top/config.mk``.

1.3 Result
----------

The outline of run top_10 is listed in the table below.

=========================  ====================================  ==================
Item                       Value                                 Note
=========================  ====================================  ==================
Die                        820.0 x 345.2 um                      origin lower left
South row                  y 7.968 to 103.008 um, MX             port edge north
Spine                      y 103.008 to 243.008 um               140.0 um
North row                  y 243.008 to 338.048 um, R0           port edge south
Columns                    x 3.888, 209.088, 414.288, 619.488    196.56 um each
South tier of SRAMs        y 113.4 to 160.2 um                   10.392 um from row
Middle channel             y 160.2 to 185.76 um                  25.56 um
North tier of SRAMs        y 185.76 to 232.56 um                 10.448 um from row
Spine rows                 y 104.088 to 241.928 um, 3,664 rows
=========================  ====================================  ==================

2 Slice rows
============

The slices west of the sensor (index below (S+1)/2) feed MAC port 0 and fill
the two west columns, the others feed port 1 and fill the two east columns.
Within a half, slice 2k is in the north row and slice 2k+1 in the south row
of column k. The placement of run fp2 is listed in the table below.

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

3 Frame-buffer SRAMs
====================

3.1 Pairs
---------

Each slice's frame buffer holds two SRAMs, found by their master and
assigned to their slice by the index in their instance name. The pair lies
in the tier next to the slice's own row, with its gap centred under the
slice's ``out_`` pins (x 127.5 to 161.0 um in the slice's frame). All
signal pins of the SRAM lie on its west edge in R0, so the west SRAM of a
pair is mirrored (MY, or R180 in the south tier) and the east one is not
(R0, or MX), and both pin edges face the gap of 36 um between them. The
gap is as wide as the slice's ``out_`` pins (33.5 um) with a little margin
and holds the buffer's row registers, its staging row, its read row
register and the hold buffers of the SRAM inputs. The south tier is flipped, so in both tiers the read data pins lie
on the side of the middle channel and the control pins on the side of the
slice. The SRAM that sorts first by name is the west one.

The pairs of column 1, centred under their ``out_`` pins at x 353.4 um,
would overlap the keep-out (x 385.004 to 435.004 um). They move west until
20 um lie between them and the keep-out, which is the strip of the
allocator (section 5). The pairs of column 2 are clear of it, and a pair
that would reach past the ends of the slice rows moves in. The pairs of
run fp2 are listed in the table below.

=======  ======  =====  ======================  ================  =================
Slices   Column  Tier   x (um)                  Orientation       Gap centre (um)
=======  ======  =====  ======================  ================  =================
0, 1     0       N, S   96.668 to 199.132       MY R0, R180 MX    147.9 (148.2)
2, 3     1       N, S   262.412 to 364.876      MY R0, R180 MX    313.6 (353.4)
4, 5     2       N, S   507.068 to 609.532      MY R0, R180 MX    558.4 (558.6)
6, 7     3       N, S   712.268 to 814.732      MY R0, R180 MX    763.6 (763.8)
=======  ======  =====  ======================  ================  =================

The figure in brackets is the centre of the slices' ``out_`` pins.

3.2 Grids and halo
------------------

The SRAM's signal pins lie on every M4 track of its west edge (pitch
0.048 um). Its y lies on the 0.27 um rows and puts those pins on the top's
M4 tracks (offset 0.012 um), which gives a multiple of 2.16 um upright (R0,
MY) and 1.08 um modulo 2.16 um flipped (MX, R180). Its x puts the centre of
the pin shapes on an M5 track, with an M3 track 3 nm from it, so each pin
can be reached from above and below. The pin edge thus lies at 0.138 um
modulo 0.144 um. No row lies within 1.08 um of an SRAM. The rows between a
pair and its slice row stay. Without them the stream lanes to a south-row
slice ran about 160 um from their port to the first cell that could buffer
them, and missed setup by 95 to 145 ps on global routes (run fp2).

4 Sensor
========

4.1 Placement and keep-out
--------------------------

The sensor is placed in R0 at (395.004, 150.508) um, centred on the middle
channel and in the spine. Its pin edge faces north, so its pin corridor
leaves through the lane above it. A hard placement blockage covers the
keep-out, x 385.004 to 435.004 um and y 140.508 to 205.508 um, and no row
reaches into it.

4.2 Routing blockages and pin corridor
--------------------------------------

Routing blockages on each of M1 to M7 cover the sensor and its keep-out in
three rectangles, which leave one gap: the pin corridor, from x 397.912 to
422.096 um (the span of the sensor's signal pins with 0.5 um on each side)
and from 0.3 um inside the sensor's pin edge (y 195.208 um) to the top of
the keep-out (y 205.508 um). No cell can stand in it. Left open on every
layer, the corridor let the detailed router turn 19 other nets back
through it from the lane above (run top_09). Before global routing,
``flow/scripts/top_corridor.tcl`` therefore closes it on M1 to M4, M6 and
M7 and leaves on M5, the layer of the sensor pins, one slot of five tracks
over each pin between walls. A net in a slot can only run straight along
it, so no other net gains anything there, and the sensor's clock keeps its
double spacing. The keep-out wire check passes on the routed top. M8 and
M9 are free for the sensor's supply. East-west wires pass the sensor in the
lanes above and below the keep-out, or over the slices on their open M6
bands.

5 Spine logic
=============

The top's units are guided by fenced regions, which leave a band of 6 um
free along each slice row, where the slices' pins get their repair
buffers. Synthesis keeps ``frag_regs``, ``frag_idalloc``, ``frag_alert``,
``frag_merge`` and ``frag_framebuf`` whole, so every cell of these units
carries the unit's instance name and joins its region. The regions of run
fp2 are listed in the table below, with the cell area at global placement.

==============  ===============================  ========  ===========  ==================================
Region          x (um)                           Area      Cells        Units
                                                 (um2)     (um2)
==============  ===============================  ========  ===========  ==================================
registers       0 to 95.588                      11,281    752 (7%)     ``u_regs``, the AXI clock divider,
                                                                        the AXI reset synchronizer
allocator       365.956 to 385.004               2,248     922 (41%)    ``u_idalloc``, ``u_alert``, the
                                                                        core reset synchronizer
merge_west      205.132 to 256.412               6,052     1,098 (18%)  ``u_merge_west``
merge_east      615.532 to 706.268               10,708    1,098 (10%)  ``u_merge_east``
buffer_0 to 7   the gap of each pair, and 3 um   1,926     852 (44%)    the pair's ``frag_framebuf``
                of the middle channel along it   each      each
==============  ===============================  ========  ===========  ==================================

The registers stand at the west end, next to the AXI pins. The allocator
and the alert register stand in the strip between the pairs of column 1
and the keep-out, where every slice is within reach. The core reset
synchronizer joins them, since its loads now lie all along the spine. From
beside the registers its buffer tree missed setup by 235 ps at the east
frame buffers on global routes (run fp2). Each merge lies between the
pairs of its half, where the rows of its four buffers meet, and keeps the
6 um band from the pairs as well. Where it reached their halo, the rows
coming in and the merge's own wires overflowed at its edge (run fp2). The
middle channel beyond the buffers' strips stays open for the repeaters of the
stream lanes that cross the spine.

Global placement is timing driven at a density of 0.45. It leaves the
buffers of each of its repairs in the netlist, and on the identifier
broadcast to the slices these piled up into chains of twenty buffers (run
top_02). All buffers are therefore removed after global placement, the ports
are buffered again with the RVT ``BUFx2``, and the repair that follows
buffers each net anew. A setup repair follows detailed placement. Wires are
estimated on M6 and M7, which carry most of the top's wire length over the
slices.

6 Pins
======

Each port lies on the edge that the specification gives it, over the
slices it serves. The edges are listed in the table below.

=======  =====  =======  ================================================================
Edge     Pins   Layer    Order
=======  =====  =======  ================================================================
North    1,842  M7       Per column, the ``enc_*`` and ``scan_in`` lanes of its two
                         slices alternating in the order of the slice pins, spread
                         from 10 um west to 10 um east of those pins; ``clk`` at the
                         middle (x 410.0 um) with ``rst_n`` beside it; the top's own
                         88 scan inputs over their chains (section 10)
South    1,406  M7       Per half, the lanes of its MAC port spread under its two
                         columns; each column's ``scan_out`` lanes under the slices'
                         own scan outputs; the top's own 88 scan outputs under their
                         chains; ``mac_valid``, ``mac_ready`` and ``mac_last`` of a
                         port at the west end of the column east of its merge
West     109    M6       ``s_axi_*``, ``axi_rst_n``, ``axi_phase`` and ``scan_en``
                         over the spine height, beside the registers
=======  =====  =======  ================================================================

A pin takes the nearest track of its layer that no other pin of its edge
holds. The stream lanes run straight down over the north row on M7, which
the slices leave free, and the wires to the south row continue across the
spine over the SRAM tiers. Until run fp2 the span of the stream lanes ran
from the first ``in_`` pin to the last ``scan_in`` pin, which lie west of
it, so the lanes were packed west of the pins they feed. The MAC lanes run
south over the south row on M7. ``mac_ready`` enables the merge's clock
gates, so its pin stands nearest the merge.

7 Power grid and bumps
======================

7.1 Core grid
-------------

The grid of ``flow/scripts/top_pdn.tcl`` is listed in the table below.
Widths and pitches are in um; a pitch is that of one VDD and VSS pair.

======  =====  =========  =======  ===============================================
Layer   Width  Pitch      Nets     Where
======  =====  =========  =======  ===============================================
M1, M2  0.018  0.54       VDD VSS  rails of the spine rows
M5      0.12   3.6        VDD VSS  over the spine, to the rails by stacked vias
M5      0.216  3.072      VDD VSS  over each SRAM, crossing its M4 supply stripes
M7      0.544  3.6        VDD VSS  over each slice, crossing its M6 supply pins
M8      2.0    10.0       VDD VSS  over the die, outside the keep-out, offset 0.508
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
the drop reached 2.7% (run top_07). The gaps between M8 straps are centred
on the spine's edges (y 103.008 and 243.008 um, both 3.0 modulo 5), so no
strap comes within 1.5 um of them. At an offset of 2.0 um a strap crossed
each edge, and its M5 to M8 via stacks stood beside the slice pins there,
which left 61 detailed-route violations (run top_06).

The spine's M5 straps end one row halo (1.08 um) short of the slice
edges, where the rows end too. Ending at the edge, 0.15 um from the slice
pins, their line ends left about 60 spacing and end-of-line violations
that the router could not clear. With a strip of 3 um between a tier and
its slice row the grid generator also left an M8 sliver 0.25 um tall
there, with an M5 to M8 stack beside the slice pins.
``flow/scripts/top_pdn_post.tcl`` cuts the strap ends back and removes any
such sliver with its stack, and the routed top has no detailed-route
violation (run top_10).

The spine's M5 pairs stand every 3.6 um. Every 10.8 um, as in revision 1,
the frame buffers' logic between the SRAMs of a pair read 2.6% of VDD drop
at sign-off, since its rails ran up to 5.4 um to a strap of 0.12 um, and
the cells in 3 um strips under the SRAMs read 3.7% on VDD and 6.7% on VSS,
because no M8 strap crossed those strips. With the strips 9.7 um deep and
the pairs every 3.6 um, sign-off's drop check passes (run top_10).

7.2 SRAM grid
-------------

Each SRAM draws 4 mW through its M4 supply stripes, a ``VDD`` and a ``VSS``
stripe every 0.768 um across its width. A macro grid on every SRAM puts M5
straps over it, a pair every 3.072 um, which cross every fourth pair of
stripes, and joins them to the M8 straps above by via stacks with the
cut pitch and pad height of the spine's stacks. The M8 straps cross each
SRAM about five times a net. M6 and M7 over the SRAMs carry no straps, so
the wires that cross the tiers keep them, but for the tracks that the
stacks take where they pass the M8 straps. The spine's own M5 straps stop
half a row halo (0.54 um) short of an SRAM, so the rails of the rows
beside it still meet them.

7.3 Sensor supply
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

7.4 Bumps
---------

The grid is fed from a bump array only, with pads of 16 um and ``VDD`` and
``VSS`` alternating as on a chessboard. The columns stand on a 30 um pitch
centred on the die, and one more column stands 10 um inside each die edge.
Over each slice row the rows stand where they stood in revision 1 relative
to the slices, from 22.5 um beyond the spine edge on a 30 um pitch. Over
the spine seven rows 23.125 um apart fill the span between. Sites whose
pad would reach within 2 um of the keep-out are left out, which are the
six sites of columns x 395 and 425 at y 149.883, 173.008 and 196.133. Two
``VDDA`` bumps stand beside the sensor, west and east of it at its
mid-height, on the ``VDDA`` M9 straps of the keep-out. Each bump becomes block pins on the M9 straps of
its net under its pad, and the grid generator's pins on the die edge are
removed. The bumps of run top_10 are listed in the table below, by the
centres of their pads.

======  =====  ==========  =======================================================
Net     Bumps  Pin shapes  Position
======  =====  ==========  =======================================================
VDD     179    358         x 10, 35 to 785 every 30, 810; y 20.508, 50.508,
                           80.508, 103.633 to 242.383 every 23.125, 265.508,
                           295.508, 325.508
VSS     179    360         the same sites, the other colour of the chessboard
VDDA    2      2           (387.0, 173.008) and (427.0, 173.008) um
======  =====  ==========  =======================================================

Without the columns at the die edges, the east SRAMs of column 3 stood
past the last column of the array and read the highest drop of the spine
in the flow's estimate (section 8). Sign-off feeds a net over its block
pins on their highest layer, so the bumps are its sources. The flow also
writes the same points as ``power.sources`` lines (``frag_top_bumps.toml``
in the flow's results) for a sign-off configuration that names them.

8 Static drop
=============

The 2% drop budget is shared out between the levels, since their drops
add: 0.5% inside a slice, 1.5% from the bumps to the slice pins, the SRAM
pins and the top's cells, and 1.5% for ``VDDA`` with the sensor drawing
0.5 mW. Each SRAM counts 4 mW. Sign-off judges the top's share on the
routed layout, each slice drawing the power of its own run (39.8 mW) and
the top's cells that of the workload, fed at the bump pins. The figures of
sign-off's ``ir`` check in the whole sign-off run of run top_11, which
gives SIGNOFF PASS, are listed in the table below; run top_10 read the
same drops at 473 mW.

======  ==========  ==========  ========  ========================  ======
Net     Power (mW)  Drop (mV)   Drop (%)  Worst at                  Budget
======  ==========  ==========  ========  ========================  ======
VDD     471         9.66        1.38      slice 1 (102.2, 55.4)     1.5%
VSS     472         9.23        1.32      slice 6 (717.8, 290.2)    1.5%
VDDA    0.5         0.90        0.13      the sensor                1.5%
======  ==========  ==========  ========  ========================  ======

The worst drop of each supply lies at a slice, so no SRAM and no cell of
the spine reads more. Revision 1 read 1.47% on ``VDD`` and 1.35%
on ``VSS`` at 332 mW (run top_09). The trial layouts that read more than
the share in the strips under the SRAMs and between the SRAMs of a pair
are described in section 7.1.

Before routing, the flow's own drop analysis (``flow/scripts/top_ir.tcl``)
was run on the placed top of revision 1 (the flow of run top_09) and on
that of run fp2, each slice at 39.8 mW, each SRAM at 4 mW and the top's
cells at their default activity (351 and 455 mW in all). It reads M8 and M9
by the kit's extraction values and reports a block at a single point, so
its figures are far below sign-off's and serve only to compare layouts. The
worst pins of the blocks are listed in the table below, in mV.

=======  ======================  =========================================  ========================================
Net      Revision 1, slices      Revision 2 (fp2), slices                   Revision 2 (fp2), SRAMs
=======  ======================  =========================================  ========================================
VDD      2.53 (slice 1)          1.16 (slice 2)                             1.95 (slice 2, column 1 north)
VSS      2.30 (slice 7)          1.13 (slice 5)                             2.16 (slice 3, column 1 south)
=======  ======================  =========================================  ========================================

The same analysis places its worst standard cells on the rows next to the
spine edges (16.6 mV in revision 1, 23.2 mV in run fp2), where sign-off
found no such drop, so those figures are left out.

9 Placed timing and global routes
=================================

The figures of sections 9 to 11 are those of run top_10, the closure
layout. Run top_11, the final layout, has the same floorplan, grid, pins
and scripts up to routing, without full adders at the top; its own
figures and the changes after routing are given in sections 12 and 13.

Setup is timed at SS (0.63 V, 100 C) in the ``func`` mode with ideal clocks,
the slices, the sensor and the SRAMs by their views (the SRAM's only view
at all corners), and placement wire estimates on M6 and M7. The figures of
``flow/scripts/top_timing.tcl`` on the placed top of run fp2 are listed in
the table below. That script was not run on the placed top of run top_10,
whose last setup repair after placement ended at +70.5 ps on the same
estimates.

====================================  ==========
Paths                                 Slack (ps)
====================================  ==========
Inputs to registers and slice pins    +79.3
Registers and slices to outputs       +75.3
Register to register                  +75.6
Alert register to every slice stall   +194.6
Worst setup (WNS), total (TNS)        +75.3, 0
Worst hold                            +35.8
====================================  ==========

After the clock tree and on global routes, with the repairs of each
stage, the flow's figures of run top_10 are listed in the table below.

==================  ==========  =========  ==========  =========
Stage and corner    Setup WNS   Setup TNS  Hold WNS    Hold TNS
==================  ==========  =========  ==========  =========
Clock tree, SS      +17.7 ps    0          +28.1 ps    0
Clock tree, FF      +195.9 ps   0          +10.0 ps    0
Global route, SS    +11.2 ps    0          +35.5 ps    0
Global route, FF    +178.4 ps   0          +10.2 ps    0
==================  ==========  =========  ==========  =========

No endpoint misses setup on global routes. Run fp2 stood at -4.7 ps at the
same stage, with four stream inputs into the south-row slices 1 and 5
below zero, and revision 1 at -68.0 ps (run top_09). Global routing uses
14.9% of the tracks and leaves one edge two tracks over capacity on M5,
which detailed routing resolves with no violation (section 12). The
repairs add 5,426 hold buffers after placement, 8,690 after the clock tree
and 4,801 on global routes, and 18,758 hold buffers remain in the routed
top, 11,859 of them with a frame buffer's instance name. The standard cells
grow from 12,043 um2 after the placement repair to 12,963 um2 on global
routes. The placed slack itself moves by some 20 ps with changes that
should not matter (run top_05), so a figure within 20 ps of zero is
neither a pass nor a miss.

10 Scan
=======

The flops are swapped for scan flops after the floorplan and every clock
gate's test enable is tied to ``scan_en``. After global placement the top's
21,254 scan flops are cut into 88 vertical strips of equal count, west to
east, and each strip becomes one chain, north along its west half and back
south along its east half, on the lanes ``scan_in`` and ``scan_out``
160 to 247. A chain never ends on the first stage of a reset synchronizer.
The slices' own lanes pass straight through to the slice pins. The pins of
a chain lie over and under the middle of its strip, as far as the regions
foretell the strips at the floorplan, with each unit's flops spread over
its region and the others over the whole spine.

In run top_10 the top's chains hold 241 or 242 flops. The floorplan check
traces all 88 in the placed DEF, through the buffers and inverters that
repairs put on them. The scan shift simulation of the routed netlists of
runs top_10 and slice_10 shifted all 248 chains of the block, the top's 88
and the slices' 160 of 327 or 328 flops, 73,686 scan flops in all, and
passed.

11 Clock tree
=============

One tree is built from ``clk`` at the middle of the north edge. Its sinks are
the top's registers, the clock gates (among them the ``axi_clk`` divider
gate, whose branch the tree balances against the rest) and the eight slice
``clk`` pins and the sensor as block sinks. A slice's registers are clocked
by the latency its view states (about 280 ps at SS), so the tree reaches its
pin that much earlier. After the tree, a slice pin whose registers would
come more than 35 ps before the mean of the top's registers gets a
``BUFx4`` (about 40 ps) ahead of it. In revision 1 the threshold was 35
ps, because a slice left 15 ps late took its scan outputs, which go
straight to south-edge ports, below zero (run top_07). In revision 2 that
left slices 6 and 7 without a buffer, 30 to 45 ps before the other six on
the routed top, and a stream input of slice 7 missed setup by 14.4 ps at
sign-off. With half a buffer's delay (20 ps) as the threshold, slices 4
and 5, 24 and 26 ps early on placement wires, take one buffer each in run
top_10, and the other six lie within 20 ps of the aim. In run top_11
slices 0, 1, 4 and 5 take one buffer each, and all eight lie within 20 ps
of the aim after it. The slices' scan
outputs keep +25.0 ps and their stream inputs +44.9 ps in the flow's final
report of run top_10, since the hold buffers that had crowded them go in
the routing stage (section 12). The tree aims at
45 ps of slew at SS on register clock pins and 30 ps of skew. Clock gates
may be copied towards their registers. In run top_10 the tree has 21,279
sinks, 2,669 buffers and 18 levels and reaches its sinks 296 to 594 ps
after ``clk`` on placement wires.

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

12 Routing and finishing
========================

Global routing uses M2 to M7 with a quarter of the tracks of M2 to M5 kept
back and a tenth of M6 and M7. The router's own cures against crosstalk on
nets into and over the slices are turned off: no limit asks for them, and at
global route they added 18,599 buffers and left overflow (run top_06). Setup
and hold are repaired on the global routes. Detailed routing with antenna
repair, filler cells and the final report with extracted parasitics read for
each corner follow.

Hold is repaired on clock latencies that placement and global routing
estimate 60 to 100 ps later than extraction gives. On the paths from the
slices to the ports that left chains of up to ten hold buffers where two
met hold, and setup missed by up to 24.5 ps on the routed top. A step after
detailed routing (``flow/scripts/top_route_eco.tcl``) extracts the routed
nets as the final report will, takes out the hold buffers that a failing
setup path cannot carry while the fast corner's hold at that endpoint stays
above 10 ps, repairs any slew, capacitance or fanout miss, and routes the
touched nets again. On a trial layout it took out 81 buffers, and setup
went from -24.5 ps to +1.2 ps with hold at +8.4 ps and no route violation
(run top_10). On the final layout of run top_10 no path missed setup after
detailed routing, so the step took out no buffer, and it found no slew,
capacitance or fanout miss. Detailed routing ends there with no violation
and no antenna violation. The GDS is the top's layout merged with the
slice GDS, and the sensor is a black box without a layout.

The step read the worst setup of the first path group, which is the reset
inputs' bound with about 800 ps to spare, so in run top_10 its setup repair
never ran. For run top_11 it takes the least slack over all groups and
reads the constraints again against the routed tree, since the port
budgets count from the mean clock arrival that sign-off measures on the
final layout. It then repairs setup up to 15 ps: sign-off's extraction
reads the long wires from the stream ports to the slice pins 5 to 8 ps
slower than the flow's (152 ps of slew at a slice pin against 124 ps in
trial 9 of run top_11), and flat timing, with the slices' own registers,
about 5 ps slower again. In run top_11 it resized or added 6 cells for
setup.

The same step times the AXI4-Lite outputs as the shift mode does. Their
registers sit behind the divider's clock gate and are clocked about 80 ps
before the mean arrival of ``clk`` at FF, and in the shift mode their hold
budget counts from that mean, so their hold is tighter there than in
``func``. With the slow and the fast corner in one session, the flow's
timer gives the divided clock the slow corner's latency up to the divider
at the fast corner too, and read ``s_axi_awready`` at +17.1 ps where a
timer with the fast corner alone read +1.2 ps and flat timing -2.0 ps.
The step therefore times these outputs without the divided clock (the
gate then passes ``clk`` at each corner's own delays), asks 25 ps of hold
past the mean besides the 10 ps margin, and puts ``BUFx2`` cells ahead of
the port buffer of each output that lacks it: seven outputs took one or
two in run top_11 (run top_11, trials 13 to 17).

13 Routed timing
================

The flow's final figures of runs top_10 and top_11 at each corner, on
parasitics extracted from the routed top and the slices and sensor by
their views, are listed in the table below.

=======  ===================  ===================  ===================  ===================
Corner   Setup WNS, top_10    Hold WNS, top_10     Setup WNS, top_11    Hold WNS, top_11
=======  ===================  ===================  ===================  ===================
SS       +16.2 ps             +34.2 ps             +15.5 ps             +15.4 ps
FF       +203.4 ps            +7.4 ps              +226.4 ps            +7.7 ps
=======  ===================  ===================  ===================  ===================

Sign-off times the layout with its own extraction at SS, TT and FF in both
modes. The figures of its ``slack`` check in the whole sign-off runs of
runs top_10 and top_11 are listed in the table below.

======  ======  ===============  ===============  ===============  ===============
Mode    Corner  Setup, top_10    Hold, top_10     Setup, top_11    Hold, top_11
======  ======  ===============  ===============  ===============  ===============
func    SS      +14.4 ps         +33.9 ps         +9.7 ps          +19.5 ps
func    TT      +137.3 ps        +21.1 ps         +147.7 ps        +18.9 ps
func    FF      +188.4 ps        +9.1 ps          +217.8 ps        +9.6 ps
shift   SS      +822.1 ps        +33.9 ps         +820.0 ps        +18.6 ps
shift   TT      +861.8 ps        +21.1 ps         +860.2 ps        +19.0 ps
shift   FF      +881.3 ps        +9.1 ps          +880.2 ps        +9.6 ps
======  ======  ===============  ===============  ===============  ===============

In run top_11 the closest setup endpoints at SS are the stream inputs into
the slices' ingress registers (``enc_data[1003]`` into slice 7, +9.7 ps,
and ``enc_data[184]`` into slice 1, +10.1 ps), which the mending step after
routing repaired to 15 ps on the flow's extraction. The closest hold
endpoints at FF are the staging and assembly registers of the frame
buffers (+9.6 ps), whose hold the flow repaired to its 10 ps margin. The
clock tree of run top_11 reaches the top's flops 594.7 to 673.8 ps after
``clk`` at SS, later and wider than in run top_10 (540.8 to 580.4 ps); it
was built by the same settings on the netlist without full adders. The
flat timing of runs top_11 and slice_10 reads +4.1 ps setup at SS and
+7.0 ps hold at FF in ``func``, and +820.0 ps and +5.0 ps in ``shift``
(run flat_04).

14 Flow and checks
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
top_macros.tcl          Slices, SRAM pairs, sensor, keep-out and routing blockages
top_rows.tcl            Spine rows, cut at the keep-out and the SRAM halos, and taps
top_pdn.tcl             Core, slice, SRAM and sensor grids
top_pdn_post.tcl        Sensor ground join, strap ends, M8 slivers, bump pins
top_regions.tcl         Unit regions before global placement
top_scan_stitch.tcl     The top's own scan chains, after global placement
top_resize.tcl          Fresh buffering after global placement
top_repair.tcl          Cell list and wire estimates of the last setup repair
top_cts_post.tcl        Slice clock balance, constraints read again, repair
top_buffer_chains.tcl   Buffers that only drive the next one (sourced)
top_grt_pre.tcl         Layer adjustments of global routing
top_corridor.tcl        Sensor pin corridor closed but for M5 slots (sourced)
top_grt_post.tcl        Buffer chains removed again and repair on global routes
top_route_eco.tcl       After routing: constraints read again, surplus hold buffers
                        out, setup to 15 ps, AXI4-Lite outputs held in shift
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
no cells, routing up to M7, the units in their places, and the top's
``TOP_SCAN_CHAINS`` scan chains traced from port to port with at most 350
flops each. For the frame buffers it asks for two SRAMs a slice, each
upright (R0, MX, MY or R180) with its pins on the M4 tracks, the pin edges
of a pair facing each other across the gap, each pair in the spine 9.7 to
12.2 um from its own slice's row with its gap within 50 um of the slice's
``out_`` pins, every SRAM at least ``TOP_SRAM_CLEARANCE_UM`` from the
keep-out, no cell within ``TOP_SRAM_HALO_UM`` of an SRAM and no SRAM over
another block, and each buffer's cells in one placement group at its pair.
It passes all 30 items on the placed DEF of run top_10, with the chains
traced through buffers and inverters. It is seen to fail on
``tests/cases/checks/top_floorplan_bad.def`` (run top_03), which has no
chain either, and on ``tests/cases/checks/top_framebuf_bad.def``, a placed
top with eight SRAM faults. Both failing cases need the slice abstract, so
``make signoff`` runs them (``frag_top-check-selftest`` and
``frag_top-floorplan-selftest``) and CI does not.
