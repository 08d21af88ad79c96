.. ----------------------------------------------------------------------
.. jumbo_01_first_placement.rst
.. First placement of the 16 KB buffer derivative
.. ----------------------------------------------------------------------

==================================================
jumbo_01: first placement of the derivative
==================================================

The derivative's RTL (release 1.1 with ``jumbo/rtl.patch``) was
synthesized by the release's own top script with the derivative's
sources, constraints and SRAM, and placed by the release's scripts with
``flow/jumbo/config.mk`` (die 820.0 x 420.2 um, ``fakeram7_256x256``) at
four threads. Placed timing is that of ``flow/scripts/top_timing.tcl`` at
SS, with ideal clocks and placement wires, as for the release.

1 Synthesis
===========

The patched RTL without the stream stages gave 57,546 cells and 21,718
registers against release 1.1's 56,795 cells: each frame buffer grows by
107 cells and 40 registers for its wider pointers and records. With the
stream stages of the derivative's plan (section 6) it gives 62,379 cells
and 23,306 registers. Both meet the 941 ps clock at synthesis's own
estimate.

2 Core reset chained across the spine
=====================================

The first placement read far below release 1.0's on the same script. The
table below lists the worst slack of each kind of path.

===========================  ===================  ===================  ===================
Paths                        Release 1.0 (ps)     Derivative, first    Derivative, reset
                                                  placement (ps)       kept whole (ps)
===========================  ===================  ===================  ===================
Inputs to registers          +75.9                +44.8                +38.0
Registers to outputs         +42.0                -32.3                +39.1
Register to register         +27.9                -293.3               +84.0
Alert to every slice stall   +316.8               -59.8                +206.0
Worst hold                   +52.5                +41.2                +41.2
===========================  ===================  ===================  ===================

Every failing path started at the core reset synchronizer. The repairs
of timing-driven global placement keep their inverters, and on the core
reset, whose loads lie all along the spine, they had chained the reset
inverters of the units one after the other: the worst path ran from the
synchronizer through the inverters of buffers 3, 4 and 6, back to the
registers and on to the east merge, 1,192 ps after detailed placement
and 293 ps late after the setup repair. Release 1.0's placement has the
same kind of chains (-477.3 ps after detailed placement), short enough
that its repair closed them.

``flow/jumbo/place_pre.tcl`` keeps the core reset's distribution out of
global placement's repairs (dont-touch): the synchronizer's output net and
every net reached from it through inverters and buffers, 25 nets among
them the main reset net of 576 loads and the units' own reset nets.
``flow/jumbo/place_post.tcl`` gives them back before the scan chains and
the placement repair, which then buffers each as a tree. Three trials
were needed. The first kept the nets through the repair, since its
release step searched them again from the synchronizer, where global
placement had put a new buffer, and read -1,346.9 ps on a reset net left
unbuffered. The second stopped the search at the first clock inverter
(``CKINVDCx20``) of the distribution and kept only two short nets; it
read +84.0 ps once and -348.9 ps after the RTL change of section 3, when
global placement chained the unit inverters again on the 576-load net.
The third keeps all 25 nets and reads +52.1 ps worst setup and +67.8 ps
between registers on the final RTL (run jumbo_02). The last column of the
table above is the second trial's first layout.

3 Stream lanes into the south row
=================================

The stream inputs of the south-row slices lost up to 46 ps against the
release on the same script, which the plan (section 6) turns into a
register stage on those slices' streams (run jumbo_02).

==========================  ==================  ==================
Stream inputs into          Release 1.0 (ps)    Derivative (ps)
==========================  ==================  ==================
North-row slices            +178.0 to +178.8    +172.7 to +176.4
South-row slice 1           +75.9               +52.6
South-row slice 3           +75.9               +74.5
South-row slice 5           +83.7               +38.0
South-row slice 7           +83.1               +52.7
==========================  ==================  ==================

4 Floorplan check
=================

The floorplan check of the release, reading the derivative's settings
(which include the release's), passes every item on the placed DEF,
among them the 16 SRAMs upright and paired 9.7 to 12.2 um from their
rows, the keep-out and corridor, the pins, the channels and 88 chains of
at most 265 flops. It first failed ``scan/chains``, since the 32 spare
flops stand outside the chains by design; the check now counts spare
flops apart and fails where one of them is chained
(``tests/cases/checks/top_spare_chained.def``).
