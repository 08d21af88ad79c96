.. ----------------------------------------------------------------------
.. eco_02_continuous.rst
.. ECO 2 in metal on release 2.0's routed top
.. ----------------------------------------------------------------------

==========================================
eco_02: continuous frames in metal (ECO 2)
==========================================

The ECO stage (``flow/eco/eco_continuous.tcl``, ``make
frag_top_continuous-final``) ran on a copy of release 2.0's final
database, which the build made equal by digest to run jumbo_06 (final DEF
``1d193b32``), at eight threads, followed by the flow's final report and
GDS merge. Each trial below was judged by the flow's final report
(extracted, both corners) and, from the third on, by sign-off's frozen,
equivalence and structure checks. The layout of the last trial was then
judged by a whole sign-off run with ``--record`` (``signoff run
signoff/frag_top_continuous.toml -j 8 --record``), by every own check and
by the hand-off.

1 Trials
========

The trials are listed in the table below, each with what failed and the
fix that followed.

=====  ==========================================  =====================================  =========================================
Trial  Change                                      Result                                 Fix that followed
=====  ==========================================  =====================================  =========================================
1      Register at the registers' group, four      Setup -236.7 ps at buffer 7's ready;   A register of the bit for each port at
       repeaters along the spine to the eight      read-back -87.6 ps (``s_axi_rdata[0]``) its merge's group; the read-back on the
       buffers; read-back ORed at the read data    and -77.5 ps (bit 9)                   read data's single term (AO21 pin B)
       registers' D
2      As fixed                                    Timing met; slew 351 ps (limit 320)    The buffers' groups take the merges'
                                                   on two merge flops' ``QN`` and 344 ps  inverters' outputs, not the flops' ``QN``;
                                                   at the allocator's repeater            a repeater more at buffer 1's group
3      As fixed                                    Timing and slew met; sign-off's        Tie cells keep their nets
                                                   frozen check counts 17 cells removed
                                                   (tie cells left with no connection)
4      As fixed, with the merge's credit gated by  Setup -56.2 ps at the east merge's     The same with an inverter fewer
       the OR of the next grants (C9)              count
5      As 4                                        -72.2 ps and -40.5 ps                  Gated by the hand-over
6      Gated by the hand-over (C9)                 Setup +13.7 ps; equivalence fails on   The merge change dropped; C9 stays open
                                                   three count registers
7      Final: trial 3's connections                Flow +24.6 ps setup, +6.7 ps hold at   None
                                                   FF; frozen 0/0/0/0, 82 nets rerouted;
                                                   equivalence passes
=====  ==========================================  =====================================  =========================================

Trial 1's worst path ran from the register through four ``BUFx4`` of 112
to 139 ps each, with slews of 140 to 300 ps on 31 to 46 fF of wire, and
arrived at buffer 7's NAND2 869 ps after the register's clock, 72 ps of it
from the spare flop's later clock. In the final layout the path to the
east port register has 242 ps of slack and the port registers' paths to
the buffers leave the ready registers' slack of release 2.0 (67.1 ps at
buffer 1, through the merge's next grant).

The final stage reports::

   [INFO FLW-0410] ECO: enable u_regs/_01678_, its complement u_regs/_01677_, data u_regs/_00020_, reset net15438
   [INFO FLW-0415] ECO: spare_registers_0_SDFHx1_10 after u_stream\[1\].g_stage.u_stage.out_word\[9\]$_DFFE_PP_ in its chain, ahead of hold45272/A
   [INFO FLW-0415] ECO: spare_merge_west_0_SDFHx1_10 after u_merge_west/store_read\[2\]$_DFF_P_ in its chain, ahead of hold43458/A
   [INFO FLW-0415] ECO: spare_merge_east_0_SDFHx1_10 after u_merge_east/lane_pick\[1\]\[3\]$_DFF_P_ in its chain, ahead of u_merge_east/store_data\[2\]\[204\]$_DFFE_PP_/SI
   [INFO FLW-0416] ECO: 82 nets lose their wires
   [INFO DRT-0199]   Number of violations = 0.

2 Sign-off
==========

The whole run with ``--record`` at commit d5736e8 took 82 minutes at eight
threads, with CI's ``make test`` sharing the machine for its first 29
minutes. Its last lines::

   OPEN  goals        14 of 15 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN frag_top_continuous (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The open item is ``bench_max_cont_gaps``, 20 (at most 0), on the pending
list (design review C9). The frozen check passed its seven items (ports,
pins, pin order, outline, placement, base layers, clock tree) with 0 cells
added, removed, resized or moved and 82 nets rerouted; equivalence with
the patched RTL resynthesized passed, and so did the RTL check, DRC (0),
LVS, the grid, drop, power, crossings, the bench with coverage and mutants
and the gate-level runs. The figures before and after are listed below.

==================================  ======================  ======================
Figure                              Release 2.0 (jumbo_06)  Release 2.1 (eco_02)
==================================  ======================  ======================
Setup at SS, func / shift           +19.1 / +822.5 ps       +21.1 / +822.5 ps
Hold at FF, func / shift            +7.1 / +7.1 ps          +7.1 / +7.1 ps
Flat setup / hold, func             +8.3 / +7.1 ps          +8.3 / +7.1 ps
Drop, VDD top share / both levels   1.375 / 1.68%           1.375 / 1.68%
DRC / router violations             0 / 0                   0 / 0
Wire length                         2,107,925 um            2,110,713 um
Vias                                971,383                 971,713
Power, workload at TT               482.2 mW                482.2 mW
Rates, MTU 1,500, bit set           (none)                  451.7, 451.3 Gb/s
Rates, uncut frames, bit set        (none)                  437.8, 437.8 Gb/s
Gap cycles, bit set                 (none)                  0 in five phases, 20 in
                                                            merge's backpressure
Coverage, lines / branches          99.8 / 99.4%            99.8 / 99.4%
Mutants, all / control              93.3 / 95.0%            93.3 / 95.0%
==================================  ======================  ======================

The 30 spare cells used and their places are listed in the integration
notes, section 10.6. The ECO made 28 nets and changed the pins of 24 (the
eight buffers' flags cut from the merges' inverters, the read data's two
single terms taken from their inverters, the three scan links split, and
the nets that gained a load: write enable and its complement, write data,
reset, the two address decodes and the merges' flags); 82 nets were routed
again, the 52 changed ones and 30 tie nets that lost a spare input; no
other net moved. The changed nets hold 4,276 um of wire, 2,074 um of it on M6
and 880 um on M7 (``make frag_top_continuous-image``, which draws them with
the 30 used spare cells in ``doc/images/frag_top_continuous_eco.png``).

3 Own checks and hand-off
=========================

``make frag_top_continuous-checks`` passed flat timing with the slice of
run slice_10 (func +8.3 ps setup, +7.1 ps hold; shift +822.5 and +7.1 ps),
the scan shift of 248 chains and 75,745 flops with the three taken spares
named (the top's longest chain 266), the four-state check, the alert's 3
cycles at all eight slices, the keep-out, the SLVT share (6.0%) and the
floorplan check on release 2.0's placed layout (31 of 31). Its drop report
ran after the whole run: VDD 1.680%, VSS 1.513%, VDDA 0.129% of both
levels. ``make frag_top_continuous-check-selftest``, ``-bench-case`` and
``-image-selftest`` each saw their check fail on its bad input.

``make frag_top_continuous-handoff`` wrote release 2.1's views in
``build/handoff_continuous/`` and passed every check of release 2.0's
hand-off on them: both LEF abstracts, flat timing, and every Liberty view
against the timer (13,380 arcs of the top's function view compared,
largest difference 1.69 ps at SS against a tolerance of 2 ps).

4 Release 2.0 on its own database
=================================

With the ECO's changes in the project (its own checks' new option among
them, whose default leaves release 2.0's checks as they were), release
2.0's configuration was run again on its own database, the same layout as
run jumbo_06 by digest, with the release bars (``signoff run
signoff/frag_top_jumbo.toml -j 8 --release``, 78 minutes)::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS frag_top_jumbo: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5 What was not run
==================

``signoff run --release`` and a clean ``make signoff`` with release 2.1's
steps were not run, since the release bars refuse the open goal.
