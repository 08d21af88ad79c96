.. ----------------------------------------------------------------------
.. eco_01_mac_counters.rst
.. ECO 1 on the routed top of run top_11: MAC port counters
.. ----------------------------------------------------------------------

==============================================
eco_01: MAC port counters on the routed top
==============================================

ECO 1 (*ECO 1: MAC port counters*) adds a frame and a wait counter for each
MAC port and ``VERSION`` 0x46520101 to the routed database of run top_11,
as ``make frag_top-eco-final`` (flow variant ``eco1``, six threads). The
patched RTL synthesizes to 56,795 cells (56,770 at sign-off's count), of
which the new unit ``u_regs/u_mac_stats`` holds 709 and the combinational
cells before its inputs 13. The figures below are those of trial 8, the
layout that the sign-off runs judged (commit 602bd92).

1 What was added and where
==========================

The table below lists the cells that the ECO added. No start cell moved,
changed size or was removed; the stage stops if one does.

=====================================================  =====  ==================================
Cells                                                  Count  Place
=====================================================  =====  ==================================
New unit: 144 scan registers, 13 clock gates, logic    709    registers region, event registers
                                                              beside their port's buffers
Inverters between the unit and the core reset's and   13     next to the unit
the read address registers' outputs
OR gates at the read data registers, VERSION decode    35     registers region
Buffers of repair: slew, AXI4-Lite hold ahead of the   119    beside their nets and along
port buffers, setup on the new paths, hold at the             the new nets
new registers' D and SI pins
=====================================================  =====  ==================================

.. image:: ../doc/images/frag_top_eco1.png

The picture shows the final layout of run eco_01, drawn from its final DEF
and release 1.0's (``make frag_top-eco-image``, generator
``flow/scripts/eco_image.py``). Each red square marks one of the 876 cells
that the ECO added, as a 5 um marker: 722 of the unit and its input cones,
the 35 gates of the read path and the 119 buffers of repair. The release's
cells are dark grey, the slices, SRAMs and sensor lighter grey, and fill,
decap and tap cells are left out. Most added cells stand in the registers
region at the west end; the rest lie along the south edge of the spine,
beside the MAC port buffers. The script finds no start cell moved or
removed.

The 144 registers joined eight chains, each just ahead of the chain's last
register: six at the west end take 20 to 24 each (261 to 266 in all), and
the two chains that end beside the MAC ports take the two event registers
of their port (244). The 44 clock pins of the
new registers and gates sit on 13 leaf nets of ``clk``, at most four on a
leaf; each port's event registers share the leaf of a start register that
samples ``mac_ready`` of that port. The scan enables sit on 22 nets of the
``scan_en`` tree. Ten new loads were moved onto nearer nets of buffer trees
of the same polarity. The frozen check counts 876 cells added and 1,231
nets routed again, against bounds of 1,000 and 1,500.

2 Trials
========

Each trial ran the whole stage from the release's database. The table
below lists what each one showed and what the next one changed.

=====  ============================================  ================================================
Trial  Result                                        Change that followed
=====  ============================================  ================================================
1      Repair on global-route parasitics before      Route the new nets first and repair on
       detailed routing saw 603 failing ends,        extracted wires only
       most of them start paths, and added buffers
2      A hold repair at 10 ps buffered start paths   Hold buffers only at the new registers' D and SI
       too (660 buffers; a stream input lost 5 ps    pins and the new gates' enables; the start's
       of setup); repair moved 58 start cells by a   dont-use list applied; setup repair without
       site; a hold buffer of a dont-use cell broke  cell moves
       the slew limit at four pins
3      The mending step's setup repair to 15 ps      Start cells locked through the mending step,
       and its legalization moved 19 start cells     and its setup margin lowered to 10 ps, below
       by a few sites although they were dont-touch  the start's own least slack in the session
4      The event register of port 1's waits, on its  Event registers on the leaf of a start register
       nearest leaf, lacked 24 ps of hold and then   that samples ``mac_ready`` of their port
       1 ps of setup once buffered
5      Setup +12.6 ps and hold +6.5 ps in the        Whole sign-off run (trial 7)
       flow's final report, no start cell changed
6      Clock gates one level above their leaf, to    Not kept: the flow's final report gave -3.0 ps
       keep the mean clock arrival where it was      of hold at FF
7      Whole sign-off run of trial 5 with            New registers spliced in ahead of each chain's
       ``--record``: every check passed but clocks,  last register, so that the chains still end on
       whose port skew at SS was 71.7 ps against     release registers
       47.05: six chains ended on new gated
       counters, which drive ``scan_out`` ports and
       come 70 ps after the mean clock arrival
8      Setup +9.5 ps and hold +6.6 ps in the flow's  Kept: the layout of this record
       final report, 876 cells added
=====  ============================================  ================================================

3 Before and after
==================

The table below compares the release's whole sign-off run (run top_12,
which judged the layout of run top_11) with the ECO's whole run with
``--record`` (``signoff run signoff/frag_top_eco1.toml -j 6 --record`` at
commit 602bd92).

===============================  ==================  ==================
Figure                           Release (top_12)    ECO (eco_01)
===============================  ==================  ==================
Setup at SS, sign-off            +9.7 ps             +9.1 ps
Hold at FF, sign-off             +9.6 ps             +5.8 ps
Flat setup / hold, func          +4.1 / +7.0 ps      +2.4 / +5.7 ps
Flat setup / hold, shift         +820.0 / +5.0 ps    +820.0 / +5.3 ps
Cells at synthesis               56,016              56,770
Cell area                        13,489 um2          13,608 um2
Wire length                      1,764,590 um        1,779,200 um
Power, workload at TT            471.7 mW            471.7 mW
Drop VDD / VSS / VDDA            1.38 / 1.32 /       1.38 / 1.32 /
                                 0.13%               0.13%
DRC                              0 violations        0 violations
Scan chains of the top           241 to 242          244 to 266
===============================  ==================  ==================

The worst setup end is the release's, ``enc_data[1003]`` into slice 7; the
0.6 ps it lost is the later mean clock arrival from which the port budgets
count. The worst hold end at FF is a scan path inside the east merge, into
``u_merge_east/store_write[0]`` (SI), with +5.8 ps against +9.6 ps at the
release's worst end. That register sits on ``clknet_leaf_706_clk``, the
leaf that took port 1's two event registers and was routed again with
them, so its clock now arrives a few picoseconds later; the launching
register, behind a clock gate, did not move. The new unit's own ends read
+8.8 ps and more at FF.

4 Sign-off
==========

The whole run gave SIGNOFF PASS with 30 checks passed; its figures are in
``runs/signoff.csv``. The lines of its log that bear on the ECO are given
below.

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  clocks       13 of 13 items passed
    PASS  goals        7 of 7 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    figures: ... synth_cells=56770 ... cell_area_um2=13608 wire_length_um=1.7792e+06
             power_mw=471.74 ... setup_slack_ns=0.009069 hold_slack_ns=0.005815 ...
    SIGNOFF PASS frag_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found no change of ports, pins, pin order, outline or
start placement, and counted 876 cells added and 1,231 nets routed again.
The own checks on the ECO's layout (``make frag_top-eco-checks``) pass:
flat timing (run flat_05), the scan shift through all 248 chains (73,830
scan flops), the four-state check, alert latency of 3 cycles at every
slice, the keep-out wires, static drop of both levels (1.685% VDD, 1.581%
VSS, 0.129% VDDA), SLVT share (4.8% at the top) and the floorplan items
that a final DEF can show, which read as on release 1.0's final DEF.

``signoff run signoff/frag_top_eco1.toml -j 6 --release`` then judged the
same layout against the release bars and the record, at commit 602bd92:

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS frag_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

