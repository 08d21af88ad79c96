.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for placing mollendo-frag in the chip
.. ----------------------------------------------------------------------

===============================
mollendo-frag integration notes
===============================

mollendo-frag is delivered as one hard block, ``frag_top``, with eight
``frag_slice`` blocks and the droop and temperature sensor inside it. This
document lists what the chip must provide around it and how the hand-off
views are used. Ports, registers and behaviour are given in *mollendo-frag
interface specification*; outline, grid and bumps in *frag_top layout*.

Figures that depend on the layout name the run that made them. The final
layouts of revision 2 are run top_11 (the top) and run slice_10 (the
slice), and run flat_04 times the two flat. Run top_11 has the floorplan,
grid, bumps and pins of run top_10, the closure layout before it; it
differs in its cells (no full adder at the top) and in the mending step
after routing. The whole sign-off run of each level gives SIGNOFF PASS on
these layouts, and the sign-off figures below are taken from those runs.

1 Views
=======

``make handoff`` writes the views of both levels into ``build/handoff/``
from the final databases, checks them (``make handoff-check``) and writes a
``README.txt`` there that lists every file, the script that made it and the
check that covers it, or says that none does. The views are listed in the
table below.

================  ==========================================  ==========================================
View              frag_top                                    frag_slice
================  ==========================================  ==========================================
GDS               ``frag_top.gds`` (slices merged)            ``frag_slice.gds``
LEF abstract      ``frag_top.lef``                            ``frag_slice.lef``, M6 bands open
Liberty           ``frag_top_{func,shift}_{ss,tt,ff}.lib``    ``frag_slice_{ss,tt,ff}.lib``
Netlist           ``frag_top.v``                              ``frag_slice.v``
Parasitics        ``frag_top.spef``                           ``frag_slice.spef``
Constraints       ``frag_top_{func,shift}.sdc``               ``frag_slice_{func,shift}.sdc``
Budgets           ``frag_top_budgets_{mode}_{ss,ff}.sdc``     ``frag_slice_budgets_{mode}_{ss,ff}.sdc``
================  ==========================================  ==========================================

The sensor's views (``droop_temp_sensor.lef``, ``droop_temp_sensor_{ss,tt,ff}.lib``,
the behavioural model with its package and the ports-only stub) are
written by the project from the sensor's data sheet and are copied into the
same folder. The sensor's GDS is merged by the chip team. The report of the
final flat timing run of both levels (worst setup and hold in each mode
and corner, with their paths, skew and latency) is copied into ``flat/``.

1.1 Use
-------

The views are used as follows.

- The LEF abstract places and routes the block in the chip. M1 to M7 are
  blocked over the whole die. The M8 and M9 straps of the grid are ports
  of ``VDD``, ``VSS`` and ``VDDA``, the bump pins are ports of class
  ``BUMP``, and M8 and M9 are otherwise open (section 3).
- The Liberty views time the block at SS, TT and FF. Each was written in a
  session of its own, one corner and one mode at a time, from extracted
  parasitics and the mode's SDC without ``set_driving_cell``. The top has
  a view for each mode: ``frag_top_func_*.lib`` holds ``scan_en`` at 0, as
  the function mode does, so ``scan_en`` has no arc there, and
  ``frag_top_shift_*.lib`` times every port, the scan ports included, on
  the one clock of the shift mode. A single view with ``scan_en`` free
  would give it arcs into the registers of the divided AXI clock that no
  arc to ``clk`` can hold (2,410 ps of setup against 412 ps in the timer).
  The slice has one clock, so its one view a corner, written from the
  ``func`` SDC without case analysis, holds the arcs of both modes. Setup
  and hold arcs include the block's own 5% derate. The clock-to-output
  arcs carry none, since the chip's timer derates every cell arc, the
  block's included. Arcs through the SRAMs rest on their typical-only view
  with its 10% derate and are estimates.
- The top uses no full adder cell (``FAx1``). That cell's Liberty has arcs
  from its ``CON`` output to its ``SN`` output; the layout's timer and the
  sign-off timer follow them (run slice_11), but the layout tool's Liberty
  writer does not. In run top_10, whose merges held 14 full adders, the view's
  falling setup arc of ``mac_ready[0]`` at SS was 3.72 ps more optimistic
  than the timer for that reason. The slice keeps its full adders: its
  views agree with its timer at every port.
- The budget files give the chip's logic its share of each path at the
  block's ports, in SDC that any timer reads (section 5).
- The netlists and parasitics of both levels time the block flat, with
  ``read_spef -path`` for each slice instance (``tools/flat.mk``).
- The mode SDCs are those the block was built and signed off with. Their
  port delays count from the mean clock arrival through the sign-off's SDC
  procedure ``at_mean_arrival``, so a timer without that procedure reads
  the budget files instead.

1.2 Checks
----------

Each check runs in ``make handoff-check`` and was seen failing on a bad
input (``make check-selftest``). They are listed in the table below.

======================  ==============================================================  =====================
Check                   What is compared                                                Script
======================  ==============================================================  =====================
LEF                     Size, pin names, directions, layers and positions of each       ``lef_check.py``
                        level's LEF against its final DEF; at the top also the grid
                        straps, the bumps and the open M8 and M9
Liberty                 Setup and hold of every input and clock to output of every      ``liberty_arcs.tcl``,
                        output of each view (level, mode, corner) against the timer on  ``liberty_check.py``
                        the routed database with its parasitics, within 2 ps
Sensor Liberty          Every setup, hold and clock-to-output table against the data    ``liberty_check.py``
                        sheet (90, 25 and 180 ps)
Flat timing             Worst slack of every mode and corner is not negative            ``flat_summary.py``
======================  ==============================================================  =====================

The top's netlist is covered by an equivalence proof only where the
sign-off report of the same layout holds a passing ``equiv`` check; the
README says so file by file. No check compares the parasitics with the
sign-off's own extraction, reads the budget files back into a timer, or
compares the sensor's views with a layout of the sensor, which is not
delivered. These files are listed as unchecked.

The checks were run on the databases of runs top_11 and slice_10, with the
views that ``make handoff`` wrote at commit f4a75a5. The results are listed
in the table below.

===========================  ==================================================  ======
Check                        Figure                                              Result
===========================  ==================================================  ======
LEF, top                     820 x 345.2 um, 3,360 pins, 4,360 pin shapes        pass
LEF, slice                   196.56 x 95.04 um, 425 pins, 459 pin shapes         pass
Liberty, slice               1,688 of 1,688 paths a corner, largest difference   pass
                             0.49 ps (SS)
Liberty, top, both modes     13,380 (func) and 13,384 (shift) of 13,424 paths a  pass
                             corner, largest difference 1.93 ps (SS), 1.32 ps
                             (TT), 1.14 ps (FF)
Sensor Liberty               every table at each corner                          pass
Flat timing                  no negative slack in any mode and corner (flat_04)  pass
===========================  ==================================================  ======

The largest differences of the top's views are clock-to-output arcs of
scan outputs and ``axi_phase``, where the view is up to 1.93 ps later than
the timer. The paths that are not compared are of ``rst_n`` and
``axi_rst_n``, which are bounded by ``set_max_delay`` only and have no clock
relation for the timer while the view gives them setup arcs to ``clk``
(they are listed and not compared), the hold of those two ports, and the
unread address bits ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which
have neither an arc nor a path. In the function view ``scan_en`` is held
and has no arc either.

Before run top_11 the Liberty check compared 24 inputs and 24 outputs a
view. Over every port, the views of the closure layout (run top_10) missed
in two places: the falling setup arc of ``mac_ready[0]`` at SS by 3.72 ps
(a full adder's arc from ``CON`` to ``SN``, section 1.1) and the four arcs
of ``scan_en`` at SS and FF by up to 1,998 ps (one view for both modes).
Both causes are removed in run top_11.

2 Placement in the chip
=======================

The block is 820 by 345.2 um (runs top_10 and top_11). Its slices stand in two rows,
and the spine between them (y 103.008 to 243.008 um) holds the top's own
logic, the sixteen frame-buffer SRAMs in two tiers and the sensor. Streams
enter on the north edge, the MAC outputs leave on the south edge and
AXI4-Lite is on the west edge, all on M7 except the west edge on M6.
``clk`` enters at the middle of the north edge (x 410.0 um). The block
routes its signals on M1 to M7 and carries its grid on M8 and M9.

The sensor stands in the middle of the spine with a 10 um cell-free
keep-out around it (x 385.004 to 435.004 um, y 140.508 to 205.508 um in runs
top_10 and top_11). No signal may be routed below M8 over the sensor or its keep-out.
The block's abstract blocks M1 to M7 over the whole die, so the chip cannot
route there in any case.

3 Supplies, bumps and routing over the block
============================================

The block is fed from a bump array above it only. ``VDD`` and ``VSS``
alternate on a 30 um pitch with 16 um pads, centred on the die, and no pad
comes within 2 um of the keep-out. ``VDDA`` (0.7 V), the sensor's own
analog supply, needs two bumps of its own beside the sensor, kept off the
core grid. The sensor shares ``VSS`` with the core in metal.

The pad centres of runs top_10 and top_11 form a grid of 28 columns and 13 rows. The
columns stand at x 10, 35 to 785 every 30, and 810 um. Three rows stand
over each slice row, at y 20.508, 50.508 and 80.508 um and at y 265.508,
295.508 and 325.508 um, and seven rows over the spine, at y 103.633 to
242.383 um every 23.125 um. The six sites of columns x 395 and 425 at rows
y 149.883, 173.008 and 196.133 would come within 2 um of the keep-out and
hold no bump. The bumps of run top_11 are listed in the table below.

======  =====  ==========================================================
Net     Bumps  Position (um)
======  =====  ==========================================================
VDD     179    half the sites of the grid, alternating with ``VSS`` as
               on a chessboard
VSS     179    the other half
VDDA    2      (387.0, 173.008) and (427.0, 173.008)
======  =====  ==========================================================

Each bump lands on the M9 straps of its net under its pad, which are the
block's pins of class ``BUMP``. The M8 and M9 straps are 2 um wide, one
``VDD`` and one ``VSS`` strap in every 10 um, so 3 um gaps lie between
them. M8 runs east-west and M9 north-south. Over the keep-out, ``VDDA``
takes the core's ``VDD`` slots on M9 and has M8 straps of its own between
the sensor's supply bars.

The chip may route over the block on M8 and M9 only in the gaps between
the block's straps, along each layer's direction and at the layer's spacing
from the straps. Nothing of the chip may cross a strap on its own layer or
touch a bump pin. M1 to M7 are not available over the block.

4 Static drop
=============

The 2% drop target of each rail is shared out between the levels, since
their drops add: 0.5% inside a slice and 1.5% from the bumps to the slice
pins and the top's cells. ``VDDA`` has no slice share, and the top holds it
to 1.5% with the sensor drawing 0.5 mW. Sign-off takes the bumps as ideal
sources, so the drop of the chip's package and bumps comes on top of these
figures. The top draws 471.7 mW from ``VDD`` in the workload, with each
slice at the 39.8 mW of its own run and each of the sixteen SRAMs at 4 mW.
The figures of sign-off's ``ir`` check in the whole runs of runs top_11 and
slice_10 are listed in the table below.

======  =============  =============  ==========  ============
Rail    Top (share)    Slice (share)  Sum         Target
======  =============  =============  ==========  ============
VDD     1.381% (1.5%)  0.305% (0.5%)  1.685%      2%
VSS     1.319% (1.5%)  0.262% (0.5%)  1.581%      2%
VDDA    0.129% (1.5%)  none           0.129%      2%
======  =============  =============  ==========  ============

The top's worst ``VDD`` drop lies at slice 1 and its worst ``VSS`` drop at
slice 6. The scripts of ``make reports`` (``ir_share.txt`` and
``ir_drop.txt``) read the two whole reports and give the same shares and
sums, each passing.

5 Clocks and budgets
====================

``clk`` is the only clock input. ``axi_clk`` is made inside the block from
``clk`` and is marked to the AXI master by ``axi_phase``. The AXI master
must run on ``clk`` and sample and drive the AXI4-Lite ports only at the
edges that ``axi_phase`` marks.

Every port budget counts from the mean arrival of its clock at the block's
registers. The budget files give that arrival as the clock's latency, with
the uncertainty that the budgets assume (28 ps setup, 8 ps hold), the port
drivers and loads, and each port's input or output delay. ``axi_clk``
stands there as a virtual clock of twice the core period. The budgets are
listed in the table below.

==========================  =========  ==========  ==================================
Ports                       Input      Output      Clock
==========================  =========  ==========  ==================================
``enc_*``, ``mac_ready``    425 ps     -           ``clk``
``mac_*``, ``enc_ready``    -          375 ps      ``clk``
``axi_phase``               -          375 ps      ``clk``
``s_axi_*``                 850 ps     850 ps      ``axi_clk`` (edges marked by
                                                   ``axi_phase``)
``scan_*`` in ``shift``     3,000 ps   3,000 ps    ``clk`` at 10 ns
==========================  =========  ==========  ==================================

The clock latencies of run top_11 are listed in the table below. The mean
arrival is the latency that the budget files state. The insertion delay is
the arrival at the top's own flops from the ``clk`` pin, as ``make reports``
gives it (``layout_frag_top.txt``).

=======  ======  =====================  =======================
Clock    Corner  Mean arrival (budget)  Insertion delay
=======  ======  =====================  =======================
clk      SS      602.3 ps               594.7 to 673.8 ps
clk      FF      361.4 ps               342.3 to 409.4 ps
axi_clk  SS      582.8 ps               612.0 to 632.8 ps
axi_clk  FF      331.9 ps               348.0 to 357.6 ps
=======  ======  =====================  =======================

6 Resets
========

``rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each is
synchronized on ``clk`` inside the block. Each must be held for at least 8
cycles of ``clk`` (interface specification, section 5.4). The wire from
each reset pin to its synchronizer is bounded to one core period and is not
timed against a clock. ``rst_n`` must also reset the stream logic of the
encapsulation stage and of both MACs, because a core reset cuts off frames
on both streams.

7 Test
======

Scan is full. ``scan_en`` high shifts every register on ``clk`` at up to
100 MHz. ``scan_in`` and ``scan_out`` have 248 lanes, 20 for each slice
(lanes 20 s to 20 s + 19) and the top's own 88 on lanes 160 to 247
(interface specification, section 2.2), each chain at most 350 flops long.
The scan shift simulation of the routed netlists of runs top_11 and
slice_10 shifted all 248 chains, 73,686 scan flops in all, and passed. The
slices' 160 chains hold 327 or 328 flops each and the top's 88 chains 241
or 242, 21,254 flops in all.

8 Rate
======

Each slice takes and gives 136 Gb/s. A frame buffer of 4 KB behind each
slice keeps its frames until the merge of its MAC port takes them, so that
a port carries its four slices (interface specification, section 5.1). The
rates of the top bench on the RTL of revision 2 (commit 98703e1) are
listed in the table below. They come from the bench of the top's whole
sign-off run of run top_11 and equal those of run tb_02.

=============================================  ==================  ===============
Traffic                                        Bench run           Port rate
=============================================  ==================  ===============
Four slices cutting packets at an MTU of       ``workload``        448.9 Gb/s
1,500, steady state over 21,000 cycles                             (port 0),
                                                                   447.8 Gb/s
                                                                   (port 1)
Uncut 9,014-byte frames, longer than the       ``jumbo``           252.0 Gb/s
buffer                                                             on each port
=============================================  ==================  ===============

``mac_valid`` may fall between two beats of a frame, so the MACs must
accept gaps inside a frame. In the workload run 840 of 1,048 frames of port
0 and 903 of 1,030 of port 1 held such a gap (run tb_02). A frame longer
than the buffer, possible at path MTUs above 4,096 bytes, leaves at the
rate of its slice, since the port waits for rows that the slice has not yet
sent. A port with three slices (``SLICES`` of 7 or 6) carries at most about
400 Gb/s of 1,514-byte frames.

9 Release 1.1
=============

Release 1.1 adds the MAC port counters of ECO 1 to the top (*mollendo-frag
interface specification*, sections 5.6 and 6). Ports, pins, outline, grid
and bumps are those of release 1.0, so the block drops into the same place
in the chip. Its views are written by ``make handoff`` into
``build/eco1/handoff/``; the slice's views are release 1.0's. The registers
that release 1.1 adds or changes are listed in the table below.

====================  =======  ======  ===========  ==================================================
Name                  Offset   Access  Reset        Function
====================  =======  ======  ===========  ==================================================
``VERSION``           0x000    RO      0x46520101   Design code and version (0x46520100 in release 1.0)
``MAC_FRAMES``        0x020    RO      0            Port 0: cycles with ``mac_valid``, ``mac_ready``
                                                    and ``mac_last`` high
``MAC_WAITS``         0x024    RO      0            Port 0: cycles with ``mac_valid`` high and
                                                    ``mac_ready`` low
``MAC_FRAMES``        0x028    RO      0            Port 1, as port 0
``MAC_WAITS``         0x02C    RO      0            Port 1, as port 0
====================  =======  ======  ===========  ==================================================

The counters wrap at 2^32 and are cleared by ``rst_n`` only. Software that
must know the release reads ``VERSION`` first: in release 1.0 the four new
offsets read 0.

The figures of release 1.1 that differ from release 1.0's are listed in
the table below (run eco_01 and flat timing run flat_05; the mean clock arrival is that
of the sign-off run's clock check). Drop, power, the
grid, the pins and the views' kinds are those of release 1.0.

===============================  ==================  ==================
Figure                           Release 1.0         Release 1.1
===============================  ==================  ==================
Setup at SS, sign-off            +9.7 ps             +9.1 ps
Hold at FF, sign-off             +9.6 ps             +5.8 ps
Flat setup / hold, func          +4.1 / +7.0 ps      +2.4 / +5.7 ps
Flat setup / hold, shift         +820.0 / +5.0 ps    +820.0 / +5.3 ps
Mean clock arrival of clk, SS    608.7 ps            609.3 ps
Longest scan chain of the top    242                 266
===============================  ==================  ==================

10 Release 2.0: 16 KB frame buffers
===================================

Release 2.0 (*mollendo-frag derivative with 16 KB frame buffers*) gives
every slice a frame buffer of 16 KB, so that every frame a slice can send
is held whole and a port carries uncut 9,014-byte frames at line rate. It
keeps every port, clock, mode and budget of release 1.1, and its registers
are release 1.1's with ``VERSION`` at 0x46520200. A frame is offered to the
merge only once it is whole in its buffer. The slice is release 1.0's.
``make frag_top_jumbo-handoff`` writes the views of release 2.0 into
``build/handoff_jumbo/``, with the same kinds of files and checks as
release 1.x's, and ``make signoff`` builds and signs off release 2.0.

10.1 Placement and pins
-----------------------

The block is 820.0 by 420.2 um (344,564 um2), 75 um taller than release
1.x's. Its slices stand in two rows as before, and the spine between them
(y 103.52 to 318.52 um) holds the top's own logic, the frame-buffer SRAMs
in two tiers and the sensor. The sensor's keep-out is x 385.004 to 435.004
um and y 178.524 to 243.524 um. The pins keep their names, layers, edges
and x positions. ``clk`` enters at the middle of the north edge (x 410.0
um), and the west edge's AXI4-Lite pins span y 105.5 to 316.5 um, where
they spanned y 105.0 to 241.0 um in release 1.x.

10.2 Memories
-------------

Each frame buffer holds two ``fakeram7_256x256`` (256 words of 256 bits),
sixteen in all. The buffers of the south-row slices (1, 3, 5 and 7) stand
in the south tier at y 113.4 um and those of the north row in the north
tier at y 224.64 um, each pair beside its slice's pins. The SRAMs have a
typical-only timing view, derated by 10% each way in the constraints, so
every figure that rests on their timing is an estimate.

10.3 Supplies and bumps
-----------------------

The bump array follows section 3 with the taller spine. Three rows stand
over each slice row (y 21.020, 51.020 and 81.020 um, and y 341.028, 371.028
and 401.028 um), and eleven rows stand over the spine at y 102.687 to
319.361 um, 21.667 um apart, no further apart than release 1.x's spine
rows. The columns are release 1.x's. The bumps are listed in the table
below.

======  =====  ==========================================================
Net     Bumps  Position (um)
======  =====  ==========================================================
VDD     235    half the sites of the grid, alternating with ``VSS`` as
               on a chessboard
VSS     235    the other half
VDDA    2      (387.0, 211.024) and (427.0, 211.024)
======  =====  ==========================================================

The drop shares of section 4 hold. The top draws 482.2 mW from ``VDD`` in
the workload. The figures of sign-off's ``ir`` check in the whole runs of
runs jumbo_06 and slice_10 are listed in the table below.

======  ==============  =============  ==========  ============
Rail    Top (share)     Slice (share)  Sum         Target
======  ==============  =============  ==========  ============
VDD     1.375% (1.5%)   0.305% (0.5%)  1.680%      2%
VSS     1.251% (1.5%)   0.262% (0.5%)  1.513%      2%
VDDA    0.129% (1.5%)   none           0.129%      2%
======  ==============  =============  ==========  ============

The top's worst ``VDD`` drop lies at slice 1 and its worst ``VSS`` drop at
slice 7.

10.4 Spare cells
----------------

The derivative carries 16 groups of spare cells for later changes in
metal, outside the scan chains. Each group holds two ``NAND2x1``, two
``NOR2x1``, two ``INVx2``, one ``AO22x1``, one ``OAI21x1``, one ``BUFx4``
and two ``SDFHx1`` of the RVT flavour, and one ``TIELOx1`` that ties every
data input low. The flops' clock pins are on the core clock. No output is
connected. A group's cells stand side by side on one row, FIRM, from the
point given in the table below (the first cell's origin, in um), and are
named ``spare_<region>_<k>_<cell>_<n>``, with the tie cell
``spare_<region>_<k>_tielo`` and the tie net ``spare_<region>_<k>_tie``. The
points are those of release 2.0's layout (run jumbo_06), the same as in
the first full pass (run jumbo_03).

=======================  ===================  =================================
Group                    Origin (um)          Region
=======================  ===================  =================================
``spare_registers_0``    (15.984, 160.110)    registers, west end
``spare_registers_1``    (15.984, 261.630)    registers, west end
``spare_allocator_0``    (372.492, 160.110)   allocator, beside the keep-out
``spare_allocator_1``    (372.492, 261.630)   allocator, beside the keep-out
``spare_merge_west_0``   (221.130, 160.110)   west merge
``spare_merge_west_1``   (221.130, 261.630)   west merge
``spare_merge_east_0``   (631.530, 160.110)   east merge
``spare_merge_east_1``   (631.530, 261.630)   east merge
``spare_buffer_0_0``     (144.936, 265.950)   frame buffer of slice 0
``spare_buffer_1_0``     (144.936, 155.790)   frame buffer of slice 1
``spare_buffer_2_0``     (310.662, 265.950)   frame buffer of slice 2
``spare_buffer_3_0``     (310.662, 155.790)   frame buffer of slice 3
``spare_buffer_4_0``     (555.336, 265.950)   frame buffer of slice 4
``spare_buffer_5_0``     (555.336, 155.790)   frame buffer of slice 5
``spare_buffer_6_0``     (760.536, 265.950)   frame buffer of slice 6
``spare_buffer_7_0``     (760.536, 155.790)   frame buffer of slice 7
=======================  ===================  =================================

10.5 Stream stages
------------------

The streams of the south-row slices (1, 3, 5 and 7) pass a two-entry
register stage in the top (``u_stream[k]``), so a word that the top takes
on ``enc_`` reaches such a slice one cycle later than a north-row slice's
word, and its fragments leave one cycle later counted from the top port.
The latency targets are held at the slice port and do not change. The
stage passes a word every cycle, and the south-row slices' ``enc_ready``
comes from the stage's register. It is low while ``rst_n`` acts and high
from the first cycle after it. The stage takes over the slice's enable:
it takes no first word while the slice's bit is low and takes a started
packet through its last word, so ``enc_ready`` behaves at the top port as
the interface specification (section 4.5) states. A cleared enable bit
refuses first words from the third core edge after the write's edge. The
chip's encapsulation stage sees no other difference.

10.6 Continuous frames (release 2.1)
------------------------------------

Release 2.1 adds ``CONFIG`` bit 9, ``continuous`` (interface
specification, section 5.7), by a change in metal on release 2.0's layout
(*mollendo-frag ECO 2: continuous frames*). Software that drives a MAC
whose transmit side cannot pause inside a frame sets the bit once after
the core reset, before traffic, and reads it back. Release 2.1 reads
``VERSION`` as 0x46520201, so software can tell it from release 2.0,
which reads bit 9 as 0. With the bit clear the top is release 2.0. With
it set, ``mac_valid`` stays high inside every frame, and a port carries
less (ECO plan, section 2).

The ECO uses 30 spare cells and removes, moves and resizes none. The
merges' reservation count (*mollendo-frag ECO 2: continuous frames*,
section 8) could not be made with spare gates and takes 25 added cells,
listed after the spare cells. The used cells are listed in the table
below, with each cell's origin in um, from the ECO's layout (run eco_03;
the spare cells stand where release 2.0 placed them).

==================================  ==================  =====================================
Cell                                Origin (um)         Function
==================================  ==================  =====================================
``spare_registers_0_SDFHx1_10``     (19.170, 160.110)   register ``continuous``
``spare_registers_0_AO22x1_7``      (17.874, 160.110)   its next state, multiplexer
``spare_registers_0_NOR2x1_3``      (16.794, 160.110)   its next state, core reset
``spare_registers_0_OAI21x1_8``     (18.360, 160.110)   read-back of ``CONFIG`` bit 9
``spare_registers_0_BUFx4_9``       (18.792, 160.110)   spine repeater
``spare_registers_1_NAND2x1_1``     (16.146, 261.630)   ``VERSION`` bit 0
``spare_buffer_1_0_BUFx4_9``        (147.744, 155.790)  spine repeater
``spare_merge_west_0_INVx2_5``      (222.588, 160.110)  port 0 register's input
``spare_merge_west_0_SDFHx1_10``    (224.316, 160.110)  port 0 register
``spare_merge_west_0_BUFx4_9``      (223.938, 160.110)  port 0 repeater to buffers 0 to 3
``spare_allocator_0_BUFx4_9``       (375.300, 160.110)  spine repeater
``spare_merge_east_0_INVx2_5``      (632.988, 160.110)  port 1 register's input
``spare_merge_east_0_SDFHx1_10``    (634.716, 160.110)  port 1 register
``spare_merge_east_0_BUFx4_9``      (634.338, 160.110)  port 1 repeater to buffers 4 to 7
``spare_buffer_k_0_INVx2_5``        see below           buffer k's flag, inverted again
``spare_buffer_k_0_NAND2x1_1``      see below           buffer k's flag ORed with the bit
==================================  ==================  =====================================

In each buffer group the ``NAND2x1_1`` stands at the group's second site
after the tie cell and the ``INVx2_5`` 1.296 um east of it: at x 145.098
(buffers 0 and 1), 310.824 (2 and 3), 555.498 (4 and 5) and 760.698 (6 and
7), y 265.950 for even buffers and 155.790 for odd ones.

The added cells are of the RVT flavour, in each merge's fenced region
beside its count's registers, with the filler rows round them filled again.

===========================  =========  ====================  ==============================
Added cell                   Cell       Origin (um)           Function
===========================  =========  ====================  ==============================
``eco_c9_west_none``         AND4x1     (231.444, 246.780)    no buffer follows (west)
``eco_c9_west_running``      NOR2x1     (230.958, 247.320)    port 0 bit, not in reset
``eco_c9_west_armed_n``      NAND2x1    (231.444, 247.320)    both, inverted
``eco_c9_west_kill``         NOR2x1     (231.120, 246.510)    kill
``eco_c9_west_kill_n``       OR2x2      (231.120, 246.780)    kill, inverted
``eco_c9_west_credit``       AND2x2     (231.822, 246.780)    credit register's next state
``eco_c9_west_left1``        INVx1      (231.282, 247.320)    reserved_left[1]
``eco_c9_west_borrow2``      AND2x2     (231.444, 246.510)    borrow into bit 2
``eco_c9_west_left2``        XNOR2x1    (232.146, 246.780)    reserved_left[2]
``eco_c9_west_reserved0``    AO22x1     (231.768, 247.320)    reserved[0] next state
``eco_c9_west_reserved1``    AO22x1     (231.768, 246.510)    reserved[1] next state
``eco_c9_west_reserved2``    AO22x1     (230.634, 246.780)    reserved[2] next state
``eco_c9_east_none``         AND4x1     (625.752, 209.790)    no buffer follows (east)
``eco_c9_east_running``      NOR2x1     (626.724, 210.330)    port 1 bit, not in reset
``eco_c9_east_armed_n``      NAND2x1    (626.238, 209.520)    both, inverted
``eco_c9_east_kill``         NOR2x1     (625.914, 210.600)    kill
``eco_c9_east_kill_n``       OR2x2      (625.860, 210.060)    kill, inverted
``eco_c9_east_credit``       AND2x2     (626.670, 210.060)    credit register's next state
``eco_c9_east_left0``        INVx1      (625.914, 210.330)    reserved_left[0]
``eco_c9_east_left1``        INVx1      (626.130, 209.790)    reserved_left[1]
``eco_c9_east_borrow2``      AND2x2     (626.238, 210.600)    borrow into bit 2
``eco_c9_east_left2``        XNOR2x1    (626.994, 210.060)    reserved_left[2]
``eco_c9_east_reserved0``    AO22x1     (625.374, 210.060)    reserved[0] next state
``eco_c9_east_reserved1``    AO22x1     (626.184, 210.060)    reserved[1] next state
``eco_c9_east_reserved2``    AO22x1     (626.562, 210.600)    reserved[2] next state
===========================  =========  ====================  ==============================

The spare cells left are listed in the table below. Each group had two
``NAND2x1``, two ``NOR2x1``, two ``INVx2``, one ``AO22x1``, one
``OAI21x1``, one ``BUFx4`` and two ``SDFHx1``, with its tie cell.

==================================  ============  ==========================================
Groups                              Cells left    Used
==================================  ============  ==========================================
``spare_registers_0``               6             SDFHx1, AO22x1, NOR2x1, OAI21x1, BUFx4
``spare_registers_1``               10            one NAND2x1
``spare_merge_west_0``,             8 each        one SDFHx1, one INVx2, BUFx4
``spare_merge_east_0``
``spare_allocator_0``               10            BUFx4
``spare_buffer_1_0``                8             one INVx2, one NAND2x1, BUFx4
other ``spare_buffer_k_0``          9 each        one INVx2, one NAND2x1
``spare_allocator_1``,              11 each       none
``spare_merge_west_1``,
``spare_merge_east_1``
==================================  ============  ==========================================

The three used flops are in the scan chains (one flop more in each of
three chains), and their clock pins are where release 2.0 put them, on
the core clock tree. Every other spare flop stays outside the chains.

11 Release 2.2
==============

Release 2.2 is release 2.1's function with three fixes in the RTL and one
in the sensor's views, and both levels are laid out afresh from their
synthesis. Its ports, pins, outline, floorplan, clocks, modes and budgets
are release 2.0's, and ``VERSION`` reads 0x46520201, as in release 2.1.
``make frag_top_2_2-handoff`` writes its views into ``build/handoff_2_2/``,
with the same kinds of files and checks as release 2.0's (release notes,
section 2).

The fixes are listed in the table below.

=====================  ==================================================================
Where                  Fix
=====================  ==================================================================
Slice                  A packet whose inner checksum field lies in its outer IP header
                       is malformed (interface specification, section 3.2, check 10)
                       and dropped with cause 0
Merges                 With ``CONFIG`` bit 9 set, a credit in a cycle in which no buffer
                       is granted reserves no slot of the output stage, so no frame
                       loses a cycle of ``mac_valid`` after its first beat
AXI4-Lite registers    Only ``axi_rst_n`` ends AXI transactions. A response pending at a
                       core reset stays offered through it (section 5.4), and the ready
                       outputs are low while either reset acts
Sensor views           The digital pins name ``VDD`` as their related power pin
=====================  ==================================================================

11.1 Sensor supplies
--------------------

The sensor's digital pins switch at the core supply, so its release 2.2
views (``views/droop_temp_sensor_2_2/``) name ``VDD`` as the related power
pin of every signal pin, and its analog part stays on ``VDDA``. Its
``VDD`` pin is an M8 bar at x 1.0 to 29.0 um and y 42.0 to 43.6 um of the
macro, beside its pin edge. One M9 ``VDD`` strap, in the core's ``VDD``
slot at x 406.0 to 408.0 um, takes the place of the ``VDDA`` strap there,
joins the core ``VDD`` straps below and above the keep-out and meets the
bar through one via. ``VDDA`` keeps four M9 straps over the keep-out, the
two that carry its bumps among them. The views of releases 1.0 to 2.1
(``views/droop_temp_sensor/``) give ``VDDA`` as the related power pin of
the digital pins, which a multi-voltage check reads as core cells driving
a 0.7 V domain without a level shifter.
