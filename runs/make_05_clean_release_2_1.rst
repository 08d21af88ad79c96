.. ----------------------------------------------------------------------
.. make_05_clean_release_2_1.rst
.. make signoff of releases 2.0 and 2.1 from a clean checkout
.. ----------------------------------------------------------------------

==========================================================
make_05: releases 2.0 and 2.1 from a clean checkout
==========================================================

Commit 86bee8d was cloned into an empty folder, with the locked limits
beside it and an empty build folder, and built with::

   make signoff THREADS=8 TOP_THREADS=6

No other run of the project used the machine while it ran. It built the
slice and its views; ran the slice's whole sign-off run and own checks
beside release 2.0's synthesis, layout and whole sign-off run with the
release bars and the ECO's synthesis, stage and final layout (release
2.1); then the ECO's whole sign-off run with the release bars beside
release 2.0's own checks, failing bench cases and hand-off; and last the
ECO's own checks, failing bench case, picture check and hand-off. It
started at 13:54:03 UTC and ended at 17:24:26 UTC (3 h 30 min), with::

   SIGNOFF PASS frag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS frag_top_jumbo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  goals        14 of 15 items passed, 0 s
           fail cells_added: 25 (at most 0) [open: ...]
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL frag_top_continuous (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
   frag_top_continuous-checks: every check passed
   frag_top_continuous-bench-case: release 2.0's RTL caught, release 2.1's RTL passed
   handoff-check: every check passed
   make signoff: failed: frag_top_continuous-release

The one failed step is release 2.1's whole run with the release bars. It
failed on the listed item alone, the 25 added cells of the merges' count
(``signoff/pending``), which the release bars refuse; every other check,
its record (27 figures against run eco_03) among them, passed. Every
other step passed.

The process tree, sampled every 10 s, peaked at 34.4 GB, at 15:54 UTC, while release 2.1's whole run and
release 2.0's own checks ran side by side; ``time`` gave 30.4 GB as the
largest single process.

1 What ran
==========

The steps and their results are listed in the table below, in the order
in which ``make signoff`` runs them.

========================================  ==============================================================
Step                                      Result
========================================  ==============================================================
``frag_slice-views``                      slice from RTL to GDS, LEF and Liberty at each corner
``frag_slice-signoff``                    SIGNOFF PASS, 29 checks
``frag_slice-adder-timing`` and its       pass, with its failing cases
failing cases
``frag_slice-equivalence``                pass
``frag_slice-scan-shift``                 20 chains of 6,554 flops
``frag_top_jumbo-def``                    release 2.0 from RTL through placement, placed DEF
``frag_top_jumbo-release``                release 2.0 to GDS, whole run with the release bars: SIGNOFF
                                          PASS, 30 checks, record compared
``frag_top_continuous-final``             release 2.1: patched RTL synthesized, the ECO stage on release
                                          2.0's final database (25 cells added, no start cell changed
                                          but fill), final report and GDS
``frag_top_continuous-release``           whole run with the release bars: 30 checks passed, goals
                                          failed on the listed added cells; SIGNOFF FAIL
``frag_top_jumbo-checks``                 flat timing (+8.3 / +7.1 ps func, +822.5 / +7.1 ps shift),
                                          scan shift of 248 chains of 75,742 flops, four-state check,
                                          alert 3 cycles, IR report, keep-out wires, SLVT, floorplan:
                                          every check passed
``frag_top_jumbo-check-selftest``,        each failed on its bad input as required
``frag_top_jumbo-scan-shift-selftest``
``frag_top_jumbo-bench-cases``            every case caught, the design passed every run
``frag_top_jumbo-handoff``                views written, every hand-off check passed
``frag_top_continuous-checks``            flat timing (+7.4 / +5.7 ps func, +822.5 / +5.4 ps shift),
                                          scan shift of 248 chains of 75,745 flops with the three taken
                                          spares, four-state check, alert 3 cycles, IR report (VDD
                                          1.680%, VSS 1.513%, VDDA 0.129%), keep-out wires, SLVT 6.0%,
                                          floorplan: every check passed
``frag_top_continuous-check-selftest``    the scan shift check failed without the taken spares named
``frag_top_continuous-bench-case``        release 2.0's RTL caught, release 2.1's RTL passed
``frag_top_continuous-image-selftest``    the picture failed on release 2.0 against itself and on a
                                          missing DEF
``frag_top_continuous-handoff``           views written, every hand-off check passed (largest Liberty
                                          difference 1.69 ps, top function view at SS)
========================================  ==============================================================

2 Same layouts
==============

The rebuilt files equal those of runs slice_10, jumbo_06 and eco_03.
Their digests (md5, the DEFs read without their first two lines, as in
run make_04) are listed below.

=================================  ==========  ==========================
File                               Digest      Equal to
=================================  ==========  ==========================
Slice final DEF                    cff95f78    runs slice_10 and make_04
Release 2.0 netlist, synthesis     0d0ce720    runs jumbo_06 and make_04
Release 2.0 netlist, final         b39055e5    runs jumbo_06 and make_04
Release 2.0 final DEF              1d193b32    runs jumbo_06 and make_04
Release 2.1 netlist, synthesis     ab1127b4    run eco_03
Release 2.1 netlist, final         824af876    run eco_03
Release 2.1 final DEF              a90d9223    run eco_03
=================================  ==========  ==========================

3 Figures of release 2.1
========================

The sign-off figures equal run eco_03's (record compared). The own checks
gave::

   flat_summary: func  SS setup worst      7.4 ps  total        0.0 ps  PASS
   flat_summary: func  FF hold  worst      5.7 ps  total        0.0 ps  PASS
   flat_summary: shift SS setup worst    822.5 ps  total        0.0 ps  PASS
   flat_summary: shift FF hold  worst      5.4 ps  total        0.0 ps  PASS
   scan_shift: total 75745 of 75745 scan flops PASS
   ir_report: VDD   top 1.375% + slice 0.305% = 1.680% (target 2.0%) PASS
   ir_report: VSS   top 1.251% + slice 0.262% = 1.513% (target 2.0%) PASS
   ir_report: VDDA  top 0.129% + slice 0.000% = 0.129% (target 2.0%) PASS
   vt_share: SLVT 6.0% (limit 35.0%)

Flat hold's worst path runs from ``mac_ready[1]`` through the merge's pop
gate and XNOR into the added ``eco_c9_east_left0`` and
``eco_c9_east_reserved0`` to the east merge's ``reserved[0]``: +5.7 ps,
against +7.1 ps in release 2.0, where that end had more. Flat setup's
worst (+7.4 ps) stays at the south row's stream stage (``enc_desc[470]``
into ``u_stream[7]``).


4 Not run
=========

``--record`` was not given in this run: release 2.0's record of run
jumbo_06 was compared and matched, and release 2.1's figures were
recorded by run eco_03 on the same layout. ``make signoff-release-1`` and
CI's ``make test`` were not part of this run.
