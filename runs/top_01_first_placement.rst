.. ----------------------------------------------------------------------
.. top_01_first_placement.rst
.. First placement of the top around the sensor spine
.. ----------------------------------------------------------------------

=====================================
top_01: first placement of the top
=====================================

The top RTL of commit 50aaa7f was synthesized and placed with the flow of
commit c74e825, from a clean export of that flow with the RTL laid over it,
on the slice views published from the placed slice (RTL 41939c4, flow
3815a49)::

   make -f tools/top.mk frag_top-timing SLICE_VIEWS=.../build/views/frag_slice

The floorplan is that of *frag_top layout*: two rows of four slices around a
spine of 74.976 um, the sensor upright with its keep-out, pin corridor and
blockages, the M8 and M9 grid with the sensor's own supply region, and the
unit regions. Synthesis gave 18,140 cells with 5,786 registers. The placed
design met 941 ps at SS with ideal clocks::

   in2reg           65.9
   reg2out          27.1
   reg2reg         116.4
   alert           305.7
   wns_ps 27.1
   tns_ps 0.0
   hold_ps 49.4

Two faults showed in this flow. First, the scan outputs of each MAC half sat
together at the west end of its span, so a slice's chains ran up to 280 um
west along the south edge. On the allocator RTL of commit f4deaff the same
flow missed by 104.0 ps on ``scan_out[51]`` (slice 2, chain 11), through a
chain of 18 buffers. Here the closest endpoints are still the scan outputs
of slice 2 (+27.1 ps, 9 buffers on the path). Second, the design held 14,406
buffers, 12,495 of them left by the repairs inside timing-driven global
placement, which grew the cell area by 60% there (GPL-1014).

Both are mended in run top_02: the stream and scan pins now lie over the
slice pins they serve, and all buffers are rebuilt after global placement.

Not run: clock tree, routing and sign-off timing. The figures rest on
placement wire estimates on M6 and M7 and on the slices' SS views, which are
estimates themselves (ideal slice clock, placement wires).
