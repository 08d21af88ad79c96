.. ----------------------------------------------------------------------
.. eco_03_continuous.rst
.. ECO 2 with the merges' count of design review C9
.. ----------------------------------------------------------------------

==============================================================
eco_03: continuous frames with the merges' count (ECO 2, C9)
==============================================================

Run eco_02 left one case of release 2.1 open (design review C9): with the
bit set and ``mac_ready`` low in bursts, a frame that follows another
frame of the same buffer lost one cycle of ``mac_valid`` after its first
beat. This run adds the merges' fix (ECO plan, section 8) to the same
scripted stage (``flow/eco/eco_continuous.tcl``, ``make
frag_top_continuous-final``), on a copy of release 2.0's final database
(final DEF digest ``1d193b32``, run jumbo_06), at six threads, followed by
the flow's final report and GDS merge. Each trial was judged by the flow's
final report (extracted, both corners); the last by sign-off's frozen,
equivalence and structure checks, then by a whole sign-off run with
``--record`` at commit c22e662.

1 Trials
========

The trials are listed in the table below, each with what failed and the
fix that followed. The first two ran in a scratch flow variant.

=====  ==========================================  =====================================  =========================================
Trial  Change                                      Result                                 Fix that followed
=====  ==========================================  =====================================  =========================================
1      The count's next state rebuilt beside the   Routed clean; setup -490.0 ps at SS    The count made with added cells beside
       synthesized one from 17 spare gates a       (west ``reserved[0]``), -381.4 ps      the count's registers
       merge: ``kill`` from the following          (east); TNS -2,571.6 ps
       registers through buffer groups' NAND2,
       three multiplexers (AO22, OAI21 with
       NAND2), credit through its run term
2      25 added cells in the count's region,       Legalization failed on all 25          The new cells join the fenced region's
       filler rows cleared round the count         (DPL-0036)                             group of the count's registers
3      As fixed                                    Flow +24.6 ps setup, +6.7 ps hold;     Each new net takes the cell's name with
                                                   sign-off's netlist reader refuses a    ``_y``
                                                   net and a cell of one name
4      As fixed                                    Flow +24.6 ps setup, +6.7 ps hold at   None
                                                   FF; equivalence and structure pass;
                                                   frozen: 25 added, 0 removed, moved or
                                                   resized, 139 nets rerouted, base
                                                   layers changed only by the added
                                                   cells and the filler rows round them
=====  ==========================================  =====================================  =========================================

In trial 1 the hand-over arrived at the west merge's spare gates 482 ps
after the clock edge; from there the chain ran through a NOR2 and a NAND2
of the near group, 100 um down to the far group's NOR2 (190 ps) and
back up through another NOR2 (176 ps), then the credit's AND2, the
synthesized count's OA211 and the far group's AO22 (138 ps), each spare
gate driving 90 to 100 um at slews of 220 to 260 ps. The following
registers' outputs, loaded with the wire to the buffer groups, rose to
slews of 268 to 293 ps. Equivalence allowed that structure, but the
groups stand too far from the count and hold too few multiplexers.

In trial 4 the count's registers have, at the flow's final report, setup
slack of 37.5 ps (east ``reserved[2]``) to 151.0 ps (west ``credit``) and
hold slack of 9.4 ps (east ``reserved[0]``) to 55.5 ps; in run eco_02 the
same registers had 89.6 to 185.5 ps and 17.9 to 40.3 ps.

The final stage reports::

   [INFO FLW-0424] ECO: west merge count takes reserved_left under kill, credit gated
   [INFO FLW-0424] ECO: east merge count takes reserved_left under kill, credit gated
   [INFO FLW-0426] ECO: 25 cells added for the merges' count, 346 filler and decap cells taken out round them
   [INFO FLW-0416] ECO: 137 nets lose their wires
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0427] ECO: 25 cells added, no start cell changed but fill

2 Sign-off
==========

The whole run with ``--record`` at commit c22e662 (``signoff run
signoff/frag_top_continuous.toml -j 8 --record``) took 83 minutes at eight
threads (12:28 to 13:51 UTC), with a function-check run of four threads
beside it for its first 16 minutes. Its last lines::

   FAIL  goals        14 of 16 items passed, 0 s
           fail pending/bench_max_cont_gaps: nothing fails under the pending row frag_top_continuous:goals:bench_max_cont_gaps: remove the row
           fail cells_added: 25 (at most 0) [open: ...]
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL frag_top_continuous (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

The gaps under backpressure are 0, so the pending row that run eco_02 left
for them held nothing open and failed the goals check; the row was taken
out after the run (commit 4566d6f). The other failing item, 25 cells added
against at most 0, is the listed miss of the metal-only target (ECO plan,
section 8), and stays in ``signoff/pending``. With that row alone the
verdict of the same figures is SIGNOFF OPEN; the release bars refuse it.

Every other check passed: the frozen check's eight items (ports, pins,
pin order, outline, placement, base layers with the listed exception of
the added cells and their filler rows, clock tree, and no unused
exception) with 0 cells removed, resized or moved and 139 nets rerouted;
equivalence with the patched RTL resynthesized; the RTL check; DRC (0 of
258 rules, 706 windows); LVS; the grid; drop; power; crossings; the bench
with coverage and mutants; and the gate-level runs of the synthesized and
final netlists, whose six continuous phases give ``cont_gaps`` 0 in every
run. The figures before and after are listed below.

==================================  ======================  ======================  ======================
Figure                              Release 2.0 (jumbo_06)  eco_02                  eco_03
==================================  ======================  ======================  ======================
Setup at SS, func / shift           +19.1 / +822.5 ps       +21.1 / +822.5 ps       +19.3 / +822.5 ps
Hold at FF, func / shift            +7.1 / +7.1 ps          +7.1 / +7.1 ps          +7.1 / +7.1 ps
Drop, top share VDD / VSS / VDDA    1.375 / 1.25 / 0.13%    1.375 / 1.25 / 0.13%    1.375 / 1.25 / 0.13%
DRC / router violations             0 / 0                   0 / 0                   0 / 0
Wire length                         2,107,925 um            2,110,713 um            2,111,027 um
Vias                                971,383                 971,713                 971,996
Power, workload at TT               482.2 mW                482.2 mW                482.2 mW
Cells at synthesis                  62,316                  62,348                  62,388
Cells added / removed / moved       (none)                  0 / 0 / 0               25 / 0 / 0
Nets rerouted                       (none)                  82                      139
Rates, MTU 1,500, bit set           (none)                  451.7, 451.3 Gb/s       451.7, 451.3 Gb/s
Rates, uncut frames, bit set        (none)                  437.8, 437.8 Gb/s       437.8, 437.8 Gb/s
Gap cycles, bit set                 (none)                  0 in five phases, 20    0 in all six phases
                                                            under backpressure
Coverage, lines / branches          99.8 / 99.4%            99.8 / 99.4%            99.8 / 99.4%
Mutants, all / control              93.3 / 95.0%            93.3 / 95.0%            93.3 / 95.0%
==================================  ======================  ======================  ======================

The worst setup path moved from a stream stage input (+21.1 ps in run
eco_02) to ``enc_desc[470]`` into ``u_stream[7]``'s output word, +19.3
ps; the count's registers are not among the worst. The ECO made 53 nets
and changed the pins of 54 (``make frag_top_continuous-image``); 139 nets
were routed again. The changed nets hold 4,710 um of wire, 2,085 um of it
on M6 and 1,018 um on M7. The picture in
``doc/images/frag_top_continuous_eco.png`` draws them with the 30 used
spare cells and the 25 added cells.

3 Own checks and hand-off
=========================

Release 2.1's own checks, failing bench case, picture check and hand-off
ran as steps of the clean ``make signoff`` (run make_05), on a layout
equal to this run's by digest (final DEF ``a90d9223``, final netlist
``824af876``). Every own check passed: flat timing with the slice of run
slice_10 (func +7.4 ps setup, +5.7 ps hold; shift +822.5 and +5.4 ps), the
scan shift of 248 chains and 75,745 flops with the three taken spares
named, the four-state check, the alert's 3 cycles at all eight slices, the
IR report (VDD 1.680%, VSS 1.513%, VDDA 0.129% of both levels), the
keep-out, the SLVT share (6.0%) and the floorplan check on release 2.0's
placed layout. Flat hold fell from +7.1 ps to +5.7 ps at the east merge's
``reserved[0]``, whose new path from ``mac_ready[1]`` runs through the
added ``left0`` and ``reserved0``. The hand-off views passed every check
(largest Liberty difference 1.69 ps at SS). The failing bench case, the
scan shift check without the taken spares and the picture check each
failed on their bad input.
