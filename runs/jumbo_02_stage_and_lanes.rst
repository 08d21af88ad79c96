.. ----------------------------------------------------------------------
.. jumbo_02_stage_and_lanes.rst
.. Stream stage and scan lanes of the derivative, to global route
.. ----------------------------------------------------------------------

==================================================
jumbo_02: stream stage and scan lanes
==================================================

The derivative's RTL with the register stage on the south row's streams
(``frag_stream_stage``, with the slice enable of review finding J1)
synthesizes to 62,341 cells and 23,310 registers. It was placed, given
its clock tree and routed globally with ``make frag_top_jumbo-place``,
``-cts`` and ``-grt`` at four threads. The flow's own reports give the
figures below, at SS with the tree built and the repairs of each stage.

1 Trials
========

==========================================  ===========  ===========  ===========  ================================
Trial                                       Placed WNS   Tree WNS     Global WNS   Worst end on global routes
==========================================  ===========  ===========  ===========  ================================
Stage, regions fenced edge to edge          +61.0 ps     -17.9 ps     -6.9 ps      ``scan_in[30]`` into slice 1
Stage, regions open to other cells          +53.0 ps     -10.9 ps     -28.8 ps     slice 0 ``scan_out[19]``
Stage and enable, scan lane slots           +52.1 ps     +23.8 ps     +11.7 ps     ``scan_in[111]`` into slice 5
==========================================  ===========  ===========  ===========  ================================

With the stage, the stream inputs end at the stage's registers, 12.4 ps
and more on global routes, and the stage's outputs reach the slices with
hundreds of picoseconds to spare. The closest ends were then the slices'
scan lanes, whose budgets in ``func`` are those of the streams. The scan
pins of slice 1 lie over the registers region and those of slice 7 over
the east merge's, both fenced from edge to edge of the spine, so their
lanes ran 215 um with no repeater. Opening the regions to other cells let
repeaters in but crowded the regions, and the north row's scan outputs to
the south edge lost 30 ps. The layout kept has the regions fenced, each
with a slot over the scan pins of every column (x 37.3 to 55.6 um in the
slice, and 2 um each side), in which the lanes are buffered.

2 Layout kept
=============

On the kept trial the worst setup on global routes is +11.7 ps (release
1.0: +11.2 ps at the same stage, run top_10), hold +25.7 ps at SS and
+10.3 ps at FF, and no endpoint fails at either corner. Global routing
uses 13.3% of the tracks and leaves two edges over capacity, which
detailed routing must resolve. The closest ends on global routes are
listed below.

=========  ====================================  ==========================================
Slack      Start                                 End
=========  ====================================  ==========================================
+11.7 ps   ``scan_in[111]``                      slice 5
+12.4 ps   ``enc_data[1010]``                    stage of slice 7, ``out_word[114]``
+12.7 ps   ``scan_in[112]``                      slice 5
+13.6 ps   ``enc_desc[454]``                     stage of slice 7, ``out_word[134]``
+14.4 ps   ``scan_in[71]``                       slice 3
=========  ====================================  ==========================================

The spare groups (16 of 12 cells) stand in their regions' largest boxes,
and the floorplan check passes on the placed DEF.
