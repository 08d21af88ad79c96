.. ----------------------------------------------------------------------
.. top_04_slice_black_box.rst
.. Top synthesized with the slice as a black box from its RTL ports
.. ----------------------------------------------------------------------

==============================================
top_04: synthesis without the slice's views
==============================================

The project's level flow synthesizes a level with ``tools/synth.tcl``, which
reads no slice or sensor view, and stopped on the top with::

   ERROR: [SV-001] rtl/top/frag_top.sv:99: there is no module, interface, program or primitive 'frag_slice'
   ERROR: [SV-001] rtl/top/frag_top.sv:209: there is no module, interface, program or primitive 'droop_temp_sensor'

The top's synthesis in ``tools/top.mk`` had read the slice's SS view instead,
so it could not run before the slice was placed. From commit 521dee3 it keeps
``frag_slice`` a black box whose ports come from ``rtl/slice/frag_slice.sv``
and reads the sensor's own Liberty. The early sign-off then runs on the
netlist alone (``TOP_EARLY_INPUT``): PARTIAL with exceptions, constrained
and sdc passed in 55 s, from a clean export in which the project Makefile
included ``tools/top.mk`` in place of the top's level flow (lock was not
applicable there and passes in the repository). Layout
still takes the slice abstract and views.

The top RTL of commit 49ab814, the same as in top_02, was placed with this
flow. The table below
compares it with top_02, whose synthesis read the slice's view.

==========================  ===========  ===========  =========================  ============
Run                         Cells        Placed WNS   Global-route WNS / TNS     Drop VDD
==========================  ===========  ===========  =========================  ============
top_02 (slice view)         18,140       +74.7 ps     -142.9 / -624.9 ps         0.80%
top_04 (slice black box)    18,145       +54.9 ps     -143.3 / -917.8 ps         0.86%
==========================  ===========  ===========  =========================  ============

The placed TNS is 0 and hold +45.3 ps. The closest placed endpoints are the
scan outputs of slice 0 (+54.9 ps). On global routes the merge's word select
to its beat registers now leads (-143.3 ps on ``beat_data[231]``), ahead of
the status pulses to the registers. The floorplan check passes (19 of 19)
and the cells take 4,492 um2.

Not run: clock tree, routing, sign-off timing; the figures are estimates as
in top_02.
