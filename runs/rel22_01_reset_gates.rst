.. ----------------------------------------------------------------------
.. rel22_01_reset_gates.rst
.. Release 2.2's first placement and the core reset's gates
.. ----------------------------------------------------------------------

==================================================
rel22_01: first placement and the core reset gates
==================================================

Release 2.2's top (release 2.1's RTL with ``release_2_2/rtl.patch``) was
first laid out with release 2.0's settings unchanged, release 1.0's slice
views and release 2.0's sensor views, in a scratch folder, to judge the new
netlist at placement and global route before the release's own settings
and views were ready. Synthesis gave 62,415 cells (release 2.0: 62,341).

1 Stream stage of slice 7
=========================

The placed design missed setup at SS with ideal clocks, where release 2.0,
rebuilt in this session with the same settings (netlist equal by digest to
run jumbo_06, 0d0ce720), met with room:

=========================  ===============  ===============
Kind of path (placed, SS)  Release 2.0      First placement
=========================  ===============  ===============
Input to register          +74.3 ps         -37.0 ps
Register to output         +72.2 ps         +61.0 ps
Register to register       +78.0 ps         +88.9 ps
=========================  ===============  ===============

The three failing ends were the control registers of slice 7's stream
stage (``in_packet``, ``in_ready`` and ``held_valid``) from
``enc_valid[7]``, and the misses grew to -87.1 ps after the clock tree and
-128.4 ps on global routes. The path after detailed placement, before the
timing repair, ran from the input at x 758 um west to x 366 um and back::

   enc_valid[7] ... _13666_ (664, 207)  load_slew17182 (543, 202)
   _13672_ NOR2 (366, 206)  load_slew17326 (365, 206)  load_slew17327 (505, 172)
   u_stream[7] ... held_valid D (663, 207)          slack -357.6 ps

``_13672_`` is the gate that clears ``held_valid`` in a core reset. Its
other input is the synchronizer's own output net (``_00795_``, seven loads),
and global placement put it beside the synchronizer at x 383 um, 300 um
from the stage that it serves. Synthesis of release 2.0's netlist had put
the reset into a gate that stood by the stage. The reset's nets are kept
out of the placement's repairs (``flow/jumbo/place_pre.tcl``), so no buffer
stood between the synchronizer and the gate, and the net's pull decided
where the gate went.

2 Fix
=====

The reset inputs of the logic gates on the reset's distribution (2,128 in
this netlist, on 58 nets) are cut before global placement and joined
again after it (``flow/release_2_2/place_pre.tcl`` and ``place_post.tcl``),
so that each gate is placed by its logic; the repair that follows buffers
the reset's nets as trees, as in release 2.0. A first form moved the gates
after global placement to the middle of their other nets instead; it took
``_13672_`` only to x 539 um, since the repair buffers that global
placement had put on its output stood there too, and it was dropped.

With the cut, in release 2.2's own folder with its slice and sensor
views:

==================  ===============  =====================  ==================
Stage               Setup SS         Hold SS / FF           Worst end
==================  ===============  =====================  ==================
Placed              +61.4 ps         +56.9 ps (placed)      input to register
Clock tree          +28.3 ps         +17.4 / +10.0 ps
Global route        -13.7 ps         +29.1 / +10.0 ps       ``scan_out[96]``
Final (flow)        +19.7 ps         +23.7 / +5.9 ps
==================  ===============  =====================  ==================

The path of section 1 reads +265.8 ps placed. The two misses on global
routes were func-mode paths from slices 4 and 2 to ``scan_out[96]`` and
``scan_out[56]`` (-13.7 and -4.0 ps), each behind 25.8 fF of wire at the
slice pin; the routed top's repair (``flow/scripts/top_route_eco.tcl``)
took the worst setup from -20.9 ps after detailed routing to the final
+19.7 ps. Global routing left 8 gcell edges over their adjusted capacity,
each with free tracks, and detailed routing left no fault.

3 Not run
=========

The first placement was not taken past global route, and no sign-off check
ran on it.
