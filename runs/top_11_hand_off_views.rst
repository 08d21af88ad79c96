.. ----------------------------------------------------------------------
.. top_11_hand_off_views.rst
.. Top without full adders, Liberty views per mode, setup mended to a margin
.. ----------------------------------------------------------------------

===========================================================
top_11: top without full adders and views per mode
===========================================================

The hand-off Liberty check of the top had compared 24 inputs and 24
outputs, evenly spread by name. Run over every port of the closure layout
of run top_10 (1,902 inputs and 1,454 outputs, 13,424 timer paths a
corner), it failed on two causes, listed in the table below.

===============================  ==================================  ===================================================
Arc                              View against timer                  Cause
===============================  ==================================  ===================================================
``mac_ready[0]`` setup, fall,    -131.17 ps against -127.45 ps       The timer's worst path runs through a full adder
SS                                                                   (``FAx1``) from its ``CON`` output to its ``SN``
                                                                     output, an arc that the kit's Liberty gives that
                                                                     cell. The layout tool's timer follows it; its
                                                                     Liberty writer does not, and takes the next path
                                                                     (``u_buffer[3].u_framebuf/slice_ready``, -131.17
                                                                     ps). The sign-off timer does not read arcs that
                                                                     start at an output pin (STA-1212) either; run
                                                                     slice_11 shows that it does read them.
``scan_en`` setup and hold,      setup 2,409.92 ps against 412.19    The view was written from the function SDC with
rise and fall, SS and FF         ps (SS); hold 317.17 against        its case analysis taken out, so that the scan
                                 216.27 ps                           arcs stayed in the view. ``scan_en`` then reaches
                                                                     the registers of the divided AXI clock, a
                                                                     relation that no arc to ``clk`` can hold.
===============================  ==================================  ===================================================

Views written in a session of their own for each mode and corner, from
the function SDC with ``scan_en`` held at 0 and from the shift SDC, both
without ``set_driving_cell``, cleared the ``scan_en`` arcs on the top_10
layout (function view: no ``scan_en`` arc; shift view within 2 ps), and
left the full-adder arc at 3.72 ps. The slice's views, run over every one
of its ports at SS, TT and FF (1,688 paths a corner), agree within 0.49
ps, so the slice keeps its 506 full adders and its one view a corner.

Changes to the top's layout:

- The top's synthesis and its repairs use no ``FAx1`` (14 at top_10, in
  the merges' reserve counters). Every timer then reads the same arcs at
  the top.
- The top's Liberty views are written one mode and corner a session
  (``frag_top_{func,shift}_{ss,tt,ff}.lib``), and the Liberty check
  compares every port of each view.
- The mending step after detailed routing (``top_route_eco.tcl``) read the
  worst setup of the first path group, which is the reset inputs' bound
  with 800 ps to spare, so its setup repair had never run (at top_10 it
  ran for slew only). It now takes the least slack over all groups, reads
  the constraints again against the routed tree (the port budgets count
  from the mean clock arrival, which sign-off measures on the final
  layout), and repairs setup up to 15 ps.
- The same step times the AXI4-Lite outputs as in the shift mode and gives
  those that lack hold a buffer of their own ahead of the port buffer
  (below).
- Flat timing depends on the sign-off runs' netlists and parasitics, so
  that a new sign-off run times both levels flat again; before, the flat
  figures of the closure layout had stood after the top changed.

Flat timing on the new layouts found two kinds of ends near zero. The
stream inputs into the slices (``enc_desc`` and ``enc_data`` to the
slices' ingress registers) read about 5 ps less setup flat than at the
top's sign-off, through the slices' own clock tree and wires in place of
their views; the setup margin of the mending step covers them. The
AXI4-Lite outputs hold in the shift mode: their registers sit behind the
divider's gate and are clocked about 80 ps before the mean arrival of
``clk`` at FF, and in the shift mode the outputs' hold budget counts from
that mean. ``s_axi_awready`` read +1.2 ps at the top alone and -2.0 ps in
flat timing, whose mean counts the slices' registers too and lay 7.5 ps
later (trial 13). The layout's timer, with the slow and the fast corner
in one session, gives the divided clock the slow corner's latency up to
its divider at the fast corner too, so the flow saw these ends 5 to 10
ps better than either one-corner timer. The mending step therefore times
them without the divided clock (the divider's gate then passes ``clk``
at each corner's own delays), holds them 5 ps past the mean as well as
the 10 ps margin, and gives each end that lacks it ``BUFx2`` cells ahead
of its port buffer. A general hold repair at that step resized 1,202
cells and added 554 buffers for three ends (trial 12), so it is not used.

The trials were built with ``make -f tools/top.mk TOP_BUILD=build/top_trialN
TOP_THREADS=6 frag_top-final frag_top-def`` from clean folders, and judged
with the flow's final report, ``signoff run signoff/frag_top.toml
-D flow=build/top_trialN --only parasitics,slack,electrical,corners``, flat
timing on that run's netlist and parasitics (``make flat-timing
FLAT_TOP=...``), and the Liberty check over every port. They are listed in
the table below; the setup and hold columns are sign-off's.

=====  =====================================  ========  =======  ========================================================
Trial  Change                                 Setup SS  Hold FF  Result
=====  =====================================  ========  =======  ========================================================
9      no ``FAx1`` at the top                 -2.0 ps   n/a      Liberty check passes at every port, mode and corner
                                                                 (1.93 ps at most); ``slack`` fails on ``enc_desc[195]``
                                                                 to ``u_slice[3]`` (slice pin slew 152 ps at sign-off,
                                                                 124 ps in the flow); electrical, parasitics, LVS,
                                                                 corners, routing and ir pass
10     mending step takes the worst of all    +5.2 ps   +9.6 ps  Liberty check passes; flat: setup +1.5 ps, func hold
       groups, setup margin 10 ps                                +6.5 ps, shift hold -1.6 ps (``s_axi_awready``)
11     shift hold budget of the AXI outputs   +3.9 ps   +4.1 ps  the change perturbed placement from the tree on; flat:
       added after the tree                                      setup -0.7 ps, func hold -2.8 ps (stream input to
                                                                 slice 2), shift hold -1.7 ps; not kept
12     trial 10 with a general hold repair    n/a       n/a      1,202 cells resized and 554 buffers for three ends,
       in the mending step                                       10 slew misses after it; not judged further
13     trial 10 with the constraints read     +5.2 ps   +9.6 ps  flat: setup 0.0 ps, func hold +7.0 ps, shift hold
       again and AXI ends buffered                               -2.0 ps; the AXI ends were not seen (divided clock
                                                                 latency mixed across corners)
14     setup margin 15 ps                     +9.7 ps   +9.6 ps  flat: setup +4.1 ps, func hold +7.0 ps, shift hold
                                                                 -2.0 ps
15     AXI ends timed without the divided     n/a       n/a      the pad was written as a positive minimum output
       clock                                                     delay, which eases hold; no end found
16     pad as a hold requirement, 5 ps        n/a       n/a      the flow read ``s_axi_awready`` at +17.1 ps with the pad
                                                                 taken out, where a fast-corner timer read +1.2 ps and
                                                                 flat timing -2.0 ps (trial 13); no end found
17     pad 25 ps                              +9.7 ps   +9.6 ps  seven AXI ends take 1 or 2 ``BUFx2``, 15 cells changed
                                                                 and 28 nets routed again, no route violation; flat:
                                                                 setup +4.1 ps, func hold +7.0 ps, shift setup
                                                                 +820.0 ps, shift hold +5.0 ps, all pass
=====  =====================================  ========  =======  ========================================================

Trial 17 is run top_11. Its flow figures are +15.5 ps setup at SS and
+7.7 ps hold at FF, with no route violation.

Synthesis gives 56,041 cells without full adders (56,124 at top_10).

Whole sign-off run
==================

The layout of trial 17 was built again in the flow's own folder from
commit f4a75a5 (same DEF) and judged by a whole sign-off run at that
commit with ``signoff run signoff/frag_top.toml -j 8 --record`` (68
minutes, of which the DRC deck took most). It passed every check and
wrote the top's figures to ``runs/signoff.csv``. Its last lines were::

   PASS  slack        36 of 36 items passed, 320 s
   PASS  ir           3 of 3 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 4081 s
   figures: bench_mac_gbps=448.9 bench_mac1_gbps=447.8 ... synth_cells=56016 ... power_mw=471.66 period_ns=0.941 setup_slack_ns=0.009704 hold_slack_ns=0.009628 ...
   SIGNOFF PASS frag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off figures are listed in the table below against run top_10.

===========================  ===================  =========================
Figure                       top_10               top_11
===========================  ===================  =========================
Verdict                      SIGNOFF PASS         SIGNOFF PASS, whole run
Setup at SS                  +14.4 ps             +9.7 ps
Hold at FF                   +9.1 ps              +9.6 ps
Drop VDD, VSS, VDDA          1.38, 1.32, 0.13%    1.38, 1.32, 0.13%
Power                        473.6 mW             471.7 mW
Cells at synthesis           56,099               56,016 (sign-off's count)
SLVT share                   7.7%                 4.8%
Flat timing                  flat_03, passes      flat_04, passes
Hand-off Liberty check       fails (3.72 ps, and  passes at every port of
                             ``scan_en``)         every view (1.93 ps)
===========================  ===================  =========================

The closest setup endpoints at SS are the stream inputs into the slices'
ingress registers (``enc_data[1003]`` into slice 7, +9.7 ps); the closest
hold endpoints at FF are registers of the frame buffers (+9.6 ps). The
clock tree, built by the same settings on the netlist without full adders,
reaches the top's flops 594.7 to 673.8 ps after ``clk`` at SS, against
540.8 to 580.4 ps in run top_10.
