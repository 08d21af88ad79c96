.. ----------------------------------------------------------------------
.. slice_07_first_route.rst
.. First routing of the slice, ingress pins moved
.. ----------------------------------------------------------------------

=============================================
slice_07: first route, ingress pins moved
=============================================

The flow was extended past placement with the clock tree, repair after the
tree, global and detailed routing, fillers, extraction and the GDS
(``make -f tools/flow.mk THREADS=8 frag_slice-final``). The slice RTL of
commit 41939c4 and its netlist were not changed.

With the pins of slice_05, global routing left a hot spot over the second
SRAM from the west (``u_ring.g_bank[1]``, x 60 to 77 um) and in the strip of
rows below it. The router reported::

   GRT-9010 4280 gcell edges exceed the adjusted capacity by 9214 tracks; all have free tracks.
   GRT-9011 Tightest area (62.7, 13.7) (65.0, 16.0) um: 145% of what detailed routing can fill

Almost all of the excess was east-west, on M6 over the SRAM and on M2 and
M4 in the strip. Over an SRAM only M6 runs east-west, and a third of it is
the top's, so about 700 tracks cross the SRAM and some 450 more cross the
strip below it. A count of the nets whose pins lie on both sides of the SRAM
gave 886. The ingress pins ran from 35.5 to 95 um, under the west logic
column and the SRAM itself, so the input registers, the checksum tree and
the packet records were placed in the west column and the ingress control
in the centre, and the 128-bit buses between them crossed the SRAM. A trial
detailed route on this global route ended with 3,618 violations (1,192
shorts on M6), all in the hot spot, and setup at SS read -57.8 ps after
repair at global route, on detoured nets.

Lowering the global-route reduction of M5 and M6 halved the excess against
the adjusted capacity but raised the share of the die over what detailed
routing can fill from 7 to 11%, so it was dropped. The fix was the pin
order: the control, scan, status and identifier ports (89) now lie under
the west column, from 35.5 to 76.8 um, and the ingress and egress ports
(334) start just east of the second SRAM, at 77.9 um, and end at 161.1 um.
The ingress and checksum logic then stays in the centre region, and the
crossing traffic is split between the two middle SRAMs. The table below
compares the two global routes and what followed, on the same netlist.

==============================  ==========================  ==========================
Figure                          Pins of slice_05            Pins moved (this run)
==============================  ==========================  ==========================
Excess over adjusted capacity   9,214 tracks                4,221 tracks
Tightest area                   145% at (62.7, 13.7)        117% at (67.3, 58.1)
Setup WNS at SS, global route   -57.8 ps                    +42.5 ps
Detailed route violations       3,618                       0
Setup WNS at SS, extracted      (not routed)                +46.2 ps
Hold WNS at FF, extracted       (not routed)                +9.2 ps
==============================  ==========================  ==========================

The extracted figures come from the flow's final report, with the SPEF read
for each corner. The views for the top were written from this layout, and
the pin positions in the abstract changed with it. The whole sign-off run
on this layout is recorded in slice_08.
