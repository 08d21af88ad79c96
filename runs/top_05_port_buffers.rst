.. ----------------------------------------------------------------------
.. top_05_port_buffers.rst
.. Port buffers of the rebuilt buffering, and run-to-run spread
.. ----------------------------------------------------------------------

=====================================================
top_05: port buffers and the spread between inputs
=====================================================

The fresh buffering of top_02 runs before the flow applies the list of cells
kept out, so ``buffer_ports`` had put a hold buffer on every port::

   [INFO RSZ-0027] Inserted 1809 HB1xp67_ASAP7_75t_SL input buffers.
   [INFO RSZ-0028] Inserted 1362 HB1xp67_ASAP7_75t_SL output buffers.

With the list applied first, the tool chose the SLVT ``BUFx3``. From commit
d8f4535 the list is applied in ``top_resize.tcl`` and the port buffers start
as the RVT ``BUFx2`` of ``TOP_PORT_BUFFER``, which the repair then sizes.

The flow of commit d8f4535 ran on the top RTL of commit 49ab814, twice from
clean exports, with identical results (HPWL 950,017 um both times). The flow
is repeatable for the same inputs, but the placed slack moves by tens of
picoseconds with changes that should not matter: the flow of top_04 gave
+54.9 ps, and the same flow with two comment lines added to the SDC gave
+33.9 ps. The table below gives the runs with the same RTL.

=================================  =========  ========  =========  ==========  =====
Flow                               WNS (ps)   TNS (ps)  Hold (ps)  Cells um2   SLVT
=================================  =========  ========  =========  ==========  =====
top_04, hold buffers on ports      +54.9      0         +45.3      4,492
Same, SDC comments added           +33.9      0         +51.2
SLVT BUFx3 on ports                +122.5     0         +51.2
top_05, RVT BUFx2 on ports         +60.9      0         +51.2      4,461       6.0%
=================================  =========  ========  =========  ==========  =====

In top_05 the closest placed endpoints are the scan outputs of slice 0
(+60.9 ps); inputs to registers have +93.8 ps, register to register +146.5
ps, and the alert register reaches every slice's stall pin with 264.2 ps to
spare. SLVT cells are 2,158 of 36,256 (6.0%).

On global routes the worst slack is -143.0 ps and the TNS -2,061 ps, hold
+51.2 ps::

   u_idalloc/id_value[4]$_DFF_P_ -> u_slice[6].u_slice                  -143.0
   u_idalloc/id_value[4]$_DFF_P_ -> u_slice[7].u_slice                  -126.9
   u_merge_west/word_select[0]$_DFF_P_ -> u_merge_west/beat_data[217]  -105.0

The identifier broadcast to the east slices (about 400 um from the allocator)
and the merge's word select lead, as the status pulses did in top_02. Which
of these long nets comes last changes from run to run; all of them need M6
and M7 at routing.

The floorplan check passes (19 of 19), the early sign-off on the placed DEF
is PARTIAL with placement, exceptions, constrained and sdc passed, and the
static drop estimate at TT is 0.89% on VDD, 0.95% on VSS and 0.09% on VDDA.
The picture in *frag_top layout* is of this run.

Not run: clock tree, routing, sign-off timing; placement figures rest on
wire estimates on M6 and M7 and on the slices' SS views.
