.. ----------------------------------------------------------------------
.. slice_01_first_placement.rst
.. First synthesis and placement of the slice RTL
.. ----------------------------------------------------------------------

=========================================
slice_01: first synthesis and placement
=========================================

The slice RTL of commit b44db72 was synthesized at SS and taken through
placement (global placement, port buffering, design repair and detailed
placement) with the outline of commit 4ff766b and the earlier placement
density of 0.62. Timing was then read at SS with the sign-off constraints of the
func mode (5% derates, 10% on the SRAM, 28 ps setup uncertainty), scan flops
and clock gates in place, ideal clocks and placement wire estimates::

   make -f tools/flow.mk frag_slice-place frag_slice-timing frag_slice-check

The synthesized netlist has 18,366 cells, 6,752 of them registers, and
578 clock gates. Its standard cells cover 3,293.7 um2 and its SLVT share is
0.3%. This run fixed the outline at 196.56 x 95.04 um (52.0% starting
utilization with the four SRAMs, derived in *frag_slice layout*, section 1).

Placed timing missed by 30.7 ps on six endpoints. The worst paths are listed
below (endpoint, required and actual arrival, slack, in ps)::

   u_ring.u_read_fifo.entry[3][116]$_DFFE_PP_/D  840.6  871.4  -30.7 (VIOLATED)
   u_ring.u_read_fifo.entry[0][116]$_DFFE_PP_/D  840.6  871.3  -30.7 (VIOLATED)
   u_ingress.in_ready$_SDFF_PP0_/D               870.8  878.8   -8.0 (VIOLATED)
   u_plan.check_sum[16]$_DFFE_PP_/D              872.8  880.2   -7.4 (VIOLATED)

The first path runs from the bank select register ``u_ring.read_bank_1[0]``
through an AND3 and a buffer tree of fan-out 51 into the AO32 and OR3 that
select bank 1 of the read data, and on to all four entries of the read
FIFO. Two thirds of its 871 ps are buffers and wire, because the read data
of the west pair of banks crosses the die to the FIFO. The placer had packed
the logic at 62% density against the port edge and left the upper half of
both logic columns empty, so the wires from the SRAM pins were long. The
second path ends in the ring credit compare behind an 11-bit ripple adder
of FAx1 cells, the third in the IPv4 header checksum adder of the planner.

The floorplan check passed on utilization (53.8%), pins, macro orientation,
routing layers and M6 bands, and failed on the chains: the 6,752 scan flops
in 12 chains give 562 or 563 flops a chain, where at most 350 are allowed.
They need 20 chains, and the slice has 12 pairs of scan ports.

The table below compares the synthesis estimate with the placed design.

=========================  ==============  ==============
Figure                     Synthesis       Placed
=========================  ==============  ==============
Cells                      18,366          24,281 (with taps and buffers)
Setup WNS at SS            met (estimate)  -30.7 ps
Setup TNS at SS            ---             -138.3 ps
Failing endpoints          ---             6
SLVT share                 0.3%            8.1%
=========================  ==============  ==============

Not run: clock tree synthesis, timing repair, routing. Hold at SS with ideal
clocks (-8.3 ps) is not a sign-off figure, since hold closes at FF after the
tree. The next run (slice_02) lowered the placement density.
