.. ----------------------------------------------------------------------
.. slice_layout.rst
.. Outline, macros, pins, grid, budgets and scan of the slice
.. ----------------------------------------------------------------------

==================
frag_slice layout
==================

``frag_slice`` is the hardened partition of mollendo-frag, placed eight
times in ``frag_top``, four in the north row (R0) and four in the south row
(MX), with its port edge towards the central spine. It holds four
``fakeram_256x128`` SRAMs and about 17,900 cells of logic, routes on M1 to
M6 and leaves a third of the M6 tracks to the top. Its ports are defined in
*mollendo-frag interface specification*, section 2.1.

1 Outline
=========

1.1 Derivation
--------------

The outline is sized for a starting utilization of 52% of the core, counting
the synthesized standard cells, the growth of every flop into its scan twin
and the footprints of the four SRAMs. The figures of the first synthesis
(RTL commit b44db72, run slice_01) are listed in the table below.

==========================================  ===============  ==========
Item                                        Count            um2
==========================================  ===============  ==========
Standard cells at synthesis (SS)            18,366 cells     3,293.7
Flops into scan flops (0.0729 um2 each)     6,752 flops      492.2
SRAMs (16.72 x 84 um)                       4                5,617.9
Total                                                        9,403.8
Core at 52% (total / 0.52)                                   18,084
==========================================  ===============  ==========

The height is set by the SRAMs, which stand upright at 84 um, by a strip of
standard-cell rows below them and by the M6 band period of 10.56 um
(section 4.2). Nine periods give a die height of 95.04 um, and margins of
1.08 um (four rows) at top and bottom give a core of 92.88 um, 344 rows of
0.27 um. The core width is then 18,084 / 92.88 = 194.70 um. With margins of
0.864 um at each side and the die width rounded up to the 0.432 um grid
shared by the placement sites, M3 and M5, the die is 196.56 um wide.

1.2 Result
----------

The outline is listed in the table below. The aspect is 2.07, close to the
1:2 of the plan, and the core was 52.0% used at the start. The RTL of commit
41939c4 has 6,651 registers and 3,271.1 um2 of standard cells at synthesis,
a total of 9,373.9 um2 with scan and SRAMs, or 51.8% of the same core.

==================  ==========================  =====================
Item                Value                       Note
==================  ==========================  =====================
Die                 196.56 x 95.04 um           origin at lower left
Core                0.864 1.08 195.696 93.96    194.832 x 92.88 um
Core area           18,096 um2
Utilization         52.0%                       at the floorplan
==================  ==========================  =====================

The outline follows the cell area. If a later synthesis moves the total by
more than about 2%, the die width is derived again in the same way, and the
height, pin order and M6 bands stay.

2 Macro placement
=================

The four SRAMs stand upright against the north edge of the core, in two
pairs. Each pair faces one logic column between its two macros, so that the
pins of both macros, which lie on the west edge of the master, face the
column (one macro in MY and one in R0). The backs of the outer macros lie on
the west and east edges of the core, and the backs of the inner macros face
the centre region. Both columns and the centre reach the strip of rows below
the SRAMs and the port edge. The M4 supply stripes of the SRAMs run across
each macro and are crossed by the M5 straps of the grid.

``flow/scripts/slice_macros.tcl`` finds the SRAMs by master name, sorts them
by instance name (banks 0 to 3, west to east), gives the three logic regions
equal widths and places the macros on the M4 track grid. The positions of
the placed design are listed in the table below.

=====================================  ======  ==================  ==========================
Instance                               Orient  Lower left (um)     Pins face
=====================================  ======  ==================  ==========================
``u_ring.g_bank[0].u_bank.u_macro``    MY      0.864, 9.936        west column (east side)
``u_ring.g_bank[1].u_bank.u_macro``    R0      60.048, 9.936       west column (west side)
``u_ring.g_bank[2].u_bank.u_macro``    MY      119.232, 9.936      east column (east side)
``u_ring.g_bank[3].u_bank.u_macro``    R0      178.976, 9.936      east column (west side)
=====================================  ======  ==================  ==========================

The logic regions between the macros are 42.5 um (west column), 42.5 um
(centre) and 43.0 um (east column) wide, and the strip below the SRAMs is
8.86 um high. Rows are cut 1.08 um around each macro.

3 Pins
======

All 423 ports lie on the south edge, on vertical layers, alternately M3 and
M5, each 0.2 um deep, and none lies within 35 um of either end of the edge.
They form two groups, each spread evenly and snapped to the tracks of its
layers. The control, scan, status and identifier ports lie below the west
logic column, from 35.5 to 76.8 um at a pitch of 0.469 um. The stream ports
start 1.08 um east of the second SRAM, at 77.9 um, and end at 161.0 um, at a
pitch of 0.250 um. The order from west to east is listed in the table below,
each bus from bit 0.

==========  ==========================================================  ======
Group       Ports                                                       Count
==========  ==========================================================  ======
Control     ``cfg_enable``, ``stall``, ``rst_n``, ``scan_en``           4
Scan        ``scan_in``, ``scan_out``                                   40
Status      ``sts_packet``, ``sts_fragment``, ``sts_drop``,             5
            ``sts_cause``
Identifier  ``id_req``, ``id_dest``, ``id_grant``, ``id_value``,        40
            ``clk``
Input       ``in_data``, ``in_desc``, ``in_bytes``, ``in_last``,        199
            ``in_valid``, ``in_ready``
Output      ``out_ready``, ``out_valid``, ``out_last``, ``out_bytes``,  135
            ``out_data``
==========  ==========================================================  ======

The stream ports begin east of the second SRAM because only M6 runs
east-west over an SRAM, and a third of it is left to the top. With the
input ports spread under the west column and that SRAM, the input
registers and the checksum tree were placed west of it and the ingress
control east of it, and global routing asked 145% of what detailed routing
can fill over the SRAM (run slice_07). With the input ports in the centre
region, the ingress and checksum logic stays there, and the tightest area
fell to 117%. The aligner and egress lie below the east column, near the
output ports. ``clk`` lies at 76.8 um, at the east end of the west group. A
slice in the south row is mirrored about the x axis (MX), which keeps every
x position, so one set of pin positions serves both rows.
``flow/scripts/slice_pins.tcl`` places the pins, finds the east edge of the
second SRAM from the core and the SRAM master as the macro script will
place it, and stops if a port of the design is missing from its order.

4 Power grid and M6 bands
=========================

4.1 Grid
--------

The grid of ``flow/scripts/slice_pdn.tcl`` is listed in the table below.
The supply pins of the slice are its M6 straps (VDD and VSS), which the top
joins from above.

=======  ===========  ==========  =============  ==================================
Layer    Direction    Width (um)  Pitch (um)     Use
=======  ===========  ==========  =============  ==================================
M1, M2   rails        0.018       0.54           standard-cell rows
M4       horizontal   (macro)     0.768          SRAM supply stripes
M5       vertical     0.12        2.7            straps over cells and SRAMs
M6       horizontal   0.288       10.56 (two     straps and supply pins, clear of
                                  pairs)         the bands
=======  ===========  ==========  =============  ==================================

The M6 pairs (VDD and VSS, 0.096 um apart) are centred 1.76 um either side
of each multiple of 10.56 um. Vias join M1 to M2, M2 to M5 and M5 to M6, and
M4 to M5 over each SRAM. Where an M5 pair straddles the edge of an SRAM, it
overlaps the SRAM's stripes by 0.04 um and gets no via (219 in all). The
other straps over each SRAM join it, and offsets clear of the edges placed
worse (run slice_06). The M5 pitch was 5.4 um until run slice_09. The rows
beside the east edges of the two middle SRAMs were then fed from one strap
pair only, 4.3 to 4.5 um away, and the static drop at the clock buffers
there reached 0.64% against the slice's 0.5%. At 2.7 um every row has a
strap pair within 2 um at each end, and the drop is 0.30%.

4.2 M6 bands
------------

M6 is horizontal with a pitch of 0.064 um. In each period of 10.56 um
(165 tracks) a band of 3.52 um (55 tracks) is blocked for the slice by a
routing blockage over the whole die width, from 3.52 + 10.56 k to
7.04 + 10.56 k um (k = 0 to 8). The nine bands take exactly one third of the
M6 tracks over the height, and the M6 straps lie between them. The abstract
of the slice leaves the bands open on M6, so that east-west top wires can
pass over the slice there. ``flow/scripts/slice_m6_bands.tcl`` makes the
blockages, and ``flow/scripts/slice_abstract.tcl`` opens them in the LEF.

5 Port budgets
==============

The budgets are external delays counted from the mean arrival of ``clk`` at
the slice's registers, so the slice's own clock insertion delay is not part
of them, and the top balances its tree to that mean. Every input goes to a
register with no logic ahead of it, and every output comes from a register
(*mollendo-frag interface specification*, section 2.1). With a period T of
941 ps and a setup uncertainty U of 28 ps, an input budget d leaves the
slice T - U - d for the port buffer, the wire to the register and its setup,
and an output budget d leaves it T - U - d from the clock to the pin. The
budgets and their split are listed in the table below (func mode, in ps).

==========  =====  ======  ==================================  ==========================================
Group       Max    Slice   Ports                               Top side
==========  =====  ======  ==================================  ==========================================
Inputs      600    313     ``in_*`` inputs, ``stall``,         600 from the top's register or port, of
                           ``out_ready``, ``id_grant``,        which 175 follow the 425 of a north-edge
                           ``id_value``, ``cfg_enable``,       stream port (the wire over the north row
                           ``rst_n``, ``scan_in``              and the spine to a south-row slice)
Outputs     450    463     ``out_*``, ``id_req``,              450 to the merge or allocator register,
                           ``id_dest``, ``sts_*``,             setup included
                           ``scan_out``
Ready       600    313     ``in_ready``                        225 to ``enc_ready``, which must leave the
                                                               top by 538 (375 out)
==========  =====  ======  ==================================  ==========================================

With 450 ps on ``in_ready``, as on the other outputs, the top would have had
75 ps for about 165 um of wire and a port buffer to a north-edge port, so
``in_ready`` has its own budget of 600 ps and comes from a register near its
pin. The hold budgets (``-min``) are 0 on every port. In the shift mode every
port has 3,000 ps each way at the 10,000 ps shift period. ``scan_en`` is held
at 0 by case analysis in func and left free in shift, so that shift and
capture paths are both timed there. The farthest placement, a south-row
slice seen from the north edge, sets the figures, so one set of budgets
holds for all eight slices.

The constraints also drive every input with ``BUFx4_ASAP7_75t_R``, load every
output with 4 fF, and derate cells and nets by 5% early and late and the
SRAM, which has only a typical view, by 10%.

6 Scan
======

After the floorplan, ``flow/scripts/scan_swap.tcl`` makes every
``DFFHQNxN`` (and ``DFFLQNxN``) into the ``SDFHxN`` (``SDFLxN``) of the
same threshold, under the same instance name and on the same nets, with
``SE`` on ``scan_en``, and moves the test enable of every clock gate,
inferred or instantiated, to ``scan_en``. Synthesis uses no ``DFFHQx4``,
which has no scan twin. After global placement,
``flow/scripts/scan_stitch.tcl`` cuts the scan flops into 20 vertical
strips of equal count, west to east, and runs each chain north along the
west half of its strip and back south along the east half, from
``scan_in[k]`` to ``scan_out[k]``. The scan flops have an inverting output
only, so each stage of a chain inverts. Where synthesis left a
``scan_out`` port without a port buffer, the stitch puts a
``BUFx2_ASAP7_75t_R`` between the last flop and the port, because sign-off
wants a buffer at every port that switches (run slice_08). The scan ports
now lie below the west logic column (section 3), so the chains of the
eastern strips end with a longer wire to their ports. The flow leaves
``scan_en`` free of case analysis, so the placement's repair buffers it.
In run slice_09 it reaches its 7,131 loads (6,554 flops and 577 clock
gates) through a tree of about a thousand buffers and inverters.

The first RTL (commit b44db72) had 6,752 flops, which at most 350 a chain
need 20 chains, where the plan had 12. The port list now has 20 scan port
pairs (``scan_in[19:0]``, ``scan_out[19:0]``), and the 6,554 flops of
commit e4cf979 form 20 chains of 327 or 328 flops.

7 Placed design
===============

The flow runs through placement with ``make -f tools/flow.mk
frag_slice-place`` (``tools/README.rst`` names the tools of each step). The
placed design is timed at SS with the func constraints above, scan flops and
clock gates in place, ideal clocks and placement wire estimates
(``frag_slice-timing``), and checked by
``flow/checks/check_slice_floorplan.py`` for utilization, pin sides, macro
orientation, routing layers, M6 bands and chains (``frag_slice-check``).
The placement step itself ends with ``flow/scripts/placed_checks.tcl``,
which fails on a constraint that matches nothing, an unconstrained
endpoint, an illegal macro or cell, or an unconnected supply. The figures of
the placement of run slice_09 (RTL commit e4cf979) are listed in the table
below. They rest on placement estimates and on the SRAM's typical-only view,
so they are estimates.

=============================  ===============================  ==========
Figure                         Value                            Target
=============================  ===============================  ==========
Setup WNS at SS                -34.6 ps (2 endpoints)           0
Setup TNS at SS                -41.4 ps
Utilization after placement    53.9%
Scan chains                    20 of 327 to 328 flops           350
=============================  ===============================  ==========

The closest path ends at ``u_ingress.in_ready`` from the ingress port
index, and the next at ``u_ring.read_pointer``. Both are closed by the
repair after the clock tree (section 8). The picture below shows the placed
slice with its M6 supply straps. The gaps between the strap pairs are the
bands left to the top.

.. image:: images/frag_slice_placed.png
   :width: 100%

8 Clock tree and repair
=======================

The tree is built by the flow's clock tree step on the placed design with
the settings listed in the table below (``flow/slice/config.mk``).

==========================  ============================================
Setting                     Value
==========================  ============================================
Slew aim at register pins   45 ps at SS, under the 60 ps clock-pin limit
Skew limit                  30 ps, the limit on port registers
Clock wire estimate         M5 (19 ohm/um), where the platform takes 51
Routing layers of clocks    M4 to M6
SRAM clock pins             off the tree while it is built
==========================  ============================================

The tree builder would put the four SRAMs on a macro tree of their own,
clocked well before the registers, so ``flow/scripts/slice_cts_pre.tcl``
takes their clock pins off ``clk`` before the tree is built.
``flow/scripts/slice_cts_post.tcl`` then gives each SRAM a
``BUFx12f_ASAP7_75t_R`` fed from the net that drives the leaf buffer
nearest its clock pin, placed halfway between that buffer and the SRAM's
pin edge and kept from repair. A weaker copy, resized by repair, drove the
SRAM pin with a 177 ps slew (run slice_08). In run slice_09 the registers are
clocked 282 to 312 ps after the port at SS (mean 291 ps), and the SRAMs 243
to 277 ps, which gives the read path from the SRAMs a little more time.

The same script then reads the sign-off constraints again with
``::clock_tree_built`` set, so that the port budgets count from the mean
arrival of the built tree, propagates the clock, and repairs setup at SS and
hold at FF (``CORNERS = slow fast``) with margins of 10 ps. ``scan_en`` is
left free there, so that the shift paths get hold repair, and its own setup
is left to the shift mode, since it is held low in func. The flow's own
repair after the tree is switched off (``SKIP_CTS_REPAIR_TIMING = 1``).

9 Routing and finishing
=======================

Global routing repairs slew, capacitance and timing again on its own
parasitics and stops on overflow. Its result is judged before detailed
routing: with the pin order of run slice_05 it asked 145% of what detailed
routing can fill over the second SRAM, and a trial detailed route ended with
3,618 violations (run slice_07). With the pins of section 3 the tightest
area is 124% and every gcell edge has free tracks. Detailed routing then
converges to no violation in about 20 s on 8 threads. The kit has no
antenna rules, so the flow's antenna repair finds nothing. Filler and decap
cells fill the rows after routing. The kit has no density rules for metal
fill, so none is added. The final report extracts the parasitics, reads
them once for each corner (``flow/scripts/slice_final_timing.tcl``) and
writes ``6_final.def``, the netlist, the SPEF and, through KLayout, the GDS.
``make -f tools/flow.mk frag_slice-final`` copies the DEF and GDS to
``build/slice_flow/final/``, where sign-off reads them with the netlist of
synthesis. Each stage has its own target and starts from the database that
the stage before it saved.

10 Sign-off
===========

The whole sign-off run (``signoff run signoff/frag_slice.toml -j 8``) on the
layout of run slice_09 gave ``SIGNOFF PASS frag_slice: 29 passed``, with
frozen, antenna, rebuilt, levels and faults not applicable. Its figures are listed in the table below. The
timing figures through the SRAMs rest on their typical-only view, derated by
10%, so they are estimates. The SLVT share is the project's own check
(``flow/checks/vt_share.py``) on the final netlist of the flow.

=================================  ======================  ==============
Figure                             Value                   Limit or goal
=================================  ======================  ==============
Setup slack, func, SS              +18.3 ps                0
Setup slack, func, TT / FF         +112.5 / +155.0         0
Hold slack, func, FF               +9.9 ps                 0
Hold slack, func, TT / SS          +19.3 / +31.6 ps        0
Setup slack, shift, SS             +5,819 ps               0
Clock latency, SS (mean)           268 ps
Clock skew                         32.5 ps
Port register skew                 22.3 ps                 30 ps
Clock slew at TT                   29.0 ps                 60 ps
Static IR drop                     0.30% (2.1 mV)          0.5%
Power at TT (workload)             39.8 mW                 (SRAMs 28.1)
Router and DRC violations          0 and 0                 0
Cells placed / cell area           24,285 / 4,236 um2
Utilization                        54.9%
SLVT share (final netlist)         3.7% of 24,285 cells    35%
Wire length / vias                 252,588 um / 260,778
=================================  ======================  ==============

11 Views
========

``make -f tools/flow.mk frag_slice-views`` writes the views of the routed
slice for the top to ``build/views/frag_slice/``: the abstract
``frag_slice.lef`` and the Liberty views ``frag_slice_ss.lib``,
``frag_slice_tt.lib`` and ``frag_slice_ff.lib``. The abstract blocks M1 to
M5 over the whole die and M6 everywhere but the nine bands of section 4.2.
Each Liberty view is written in a session with only its corner's libraries
loaded, because with several corners loaded the fast view takes the slow
clock-to-output, from the extracted parasitics, with the clock propagated
and the port budgets counted from the built tree. The constraints for the
views are the func constraints without ``set_driving_cell``, which would be
counted into every arc, and without the case analysis on ``scan_en``, so
that the scan arcs stay in the views. The GDS of the same layout is
``build/slice_flow/final/frag_slice.gds``.
