.. ----------------------------------------------------------------------
.. top_02_fresh_buffering.rst
.. Pins over the slice pins and buffering rebuilt after placement
.. ----------------------------------------------------------------------

==================================================
top_02: pins over the slice pins, fresh buffering
==================================================

The flow of commit 26088e7 places the ``enc_*`` and ``scan_in`` lanes of a
column over the slice pins they feed (10 um beyond them), each column's
``scan_out`` lanes under the slices' own scan outputs, and removes every
buffer after global placement before the repairs buffer each net anew. It
ran on the top RTL of commit 50aaa7f and the same slice views as top_01.

The pin change alone (a third run, flow 26088e7 without the fresh
buffering) mended the scan outputs but broke the identifier broadcast: the
32 ``id_value`` wires from the allocator to all eight slices came out of
global placement as chains of 18 buffers, running east along the south lane
to slice 7, back west and east again along the north lane::

   u_idalloc/id_value[28]$_DFF_P_ -> u_slice[7].u_slice   -449.6 (VIOLATED)
   u_idalloc/id_value[7]$_DFF_P_  -> u_slice[7].u_slice   -378.3 (VIOLATED)
   u_idalloc/id_value[19]$_DFF_P_ -> u_slice[7].u_slice   -366.5 (VIOLATED)

These buffers are left by the repairs that timing-driven global placement
makes at each of its steps. Removing all of them after global placement,
buffering the ports again and letting the flow's repair buffer the design
anew gives short trees and met timing. The table below compares the three
runs.

===================================  =========  =========  =========  =======  ==========
Run                                  WNS (ps)   TNS (ps)   Hold (ps)  Buffers  Cells um2
===================================  =========  =========  =========  =======  ==========
top_01 (flow c74e825)                +27.1      0          +49.4      14,406   4,858
Pins only                            -449.6     -3,599.3   +42.3      14,875   4,625
top_02 (flow 26088e7)                +74.7      0          +51.0      9,599    4,237
===================================  =========  =========  =========  =======  ==========

In top_02 the closest endpoints are the identifier requests of slices 7 and
6 into the allocator (+74.7 and +75.7 ps) and ``enc_ready`` of slices 1 and
7 (+87.9 and +93.0 ps). The alert register reaches the stall pin of every
slice with 289.5 ps to spare.

Timed on global routes instead (``frag_top-route-estimate``, the router's
layers and the platform's layer values), the worst slack is -142.9 ps and
the TNS -624.9 ps, hold +51.1 ps::

   u_slice[7].u_slice -> u_regs/packet_event[7]$_SDFF_PP0_          -142.9
   u_slice[6].u_slice -> u_regs/packet_event[6]$_SDFF_PP0_          -108.1
   u_slice[5].u_slice -> u_regs/packet_event[5]$_SDFF_PP0_           -67.3
   u_merge_west/word_select[0]$_DFF_P_ -> u_merge_west/beat_data[213] -59.5

The status pulses of the east slices travel about 650 um to the registers at
the west end, and the merge's word select fans out over the beat registers
of its half. Both are left to routing (these nets on M6 and M7), or to a
register stage for the status pulses near the slices, whose counts have no
latency limit.

The other figures of this run are listed in the table below.

====================================  ==================================================
Check                                 Result
====================================  ==================================================
Floorplan check                       19 passed, 0 failed
Early sign-off on the placed DEF      PARTIAL, 5 of 5 groups passed (lock, placement,
                                      exceptions, constrained, sdc); with the slice's SS
                                      view at the configured path, 19 of 19 constrained
Sign-off grid and macros              9 of 9 and 11 of 11 items passed (placed DEF
                                      given as the final DEF for this run only)
Static drop estimate at TT            VDD 0.80%, VSS 0.95%, VDDA 0.09% (slices taken
                                      at 40 mW each)
Bumps                                 67 VDD, 67 VSS, 2 VDDA
Picture                               doc/images/frag_top_placed.png
====================================  ==================================================

Not run: scan stitching of the top's own chains, clock tree, routing and
sign-off timing. Placement figures rest on wire estimates on M6 and M7 and
on the slices' SS views (ideal slice clock), so they are estimates.
