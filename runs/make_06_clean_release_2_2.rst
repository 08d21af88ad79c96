.. ----------------------------------------------------------------------
.. make_06_clean_release_2_2.rst
.. make signoff of release 2.2 from a clean checkout
.. ----------------------------------------------------------------------

===============================================
make_06: release 2.2 from a clean checkout
===============================================

Commit b49b570 was cloned into an empty folder, with the locked limits
beside it and an empty build folder, and built with::

   make signoff THREADS=6 TOP_THREADS=8 R22_SIGNOFF_THREADS=12

The slice and the top were laid out with the thread counts of runs
rel22_02 (6) and rel22_03 (8); the top's whole sign-off run took 12. It
started at 06:17:13 UTC and ended at 08:07:22 UTC (1 h 50 min), with::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frag_slice_2_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   frag_slice_2_2-checks: every check passed
   PASS  drc          3 of 3 items passed, 5670 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS frag_top_2_2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   frag_top_2_2-checks: every check passed
   release_2_2-bench-cases: every case caught, release 2.2's RTL passed every run
   handoff-check: every check passed
   make signoff: every step passed

Both whole runs took the release bars (``--release``) and compared their
records with runs rel22_02 and rel22_04. For its first 12 minutes the
own checks and hand-off of run rel22_04 ran beside it in the working
build, at a lower priority; nothing else of the project ran. The
machine's used memory, sampled every 10 s, peaked at 35.2 GB at 06:38 UTC,
while the slice's whole run and the top's layout ran side by side;
``time`` gave 27.5 GB as the largest single process.

1 What ran
==========

The steps and their results are listed in the table below, in the order
in which ``make signoff`` runs them.

========================================  ==============================================================
Step                                      Result
========================================  ==============================================================
``release_2_2-sources``                   release 2.1's patched RTL and bench with ``release_2_2/``'s
                                          patches
``frag_slice_2_2-views``,                 slice from RTL to GDS, LEF and Liberty at each corner, one
``frag_slice_2_2-final``                  corner a session
``frag_slice_2_2-release``                whole run with the release bars: SIGNOFF PASS, 29 checks,
                                          record 18 of 18
``frag_slice_2_2-checks``                 second timer with the full adder's arcs (+30.4 / +10.3 ps
                                          func), its failing cases, equivalence, scan shift of 20
                                          chains of 6,554 flops: every check passed
``frag_top_2_2-def``                      top from RTL through placement, placed DEF
``frag_top_2_2-release``                  top to GDS, whole run with the release bars: SIGNOFF PASS,
                                          30 checks, record 27 of 27, DRC 0 in 706 windows
``frag_top_2_2-checks``                   flat timing, scan shift of 248 chains of 75,745 flops,
                                          four-state check, alert latency, drop report, keep-out wires,
                                          SLVT share, floorplan: every check passed
``frag_top_2_2-check-selftest``,          each failed on its bad input as required
``frag_top_2_2-scan-shift-selftest``
``release_2_2-bench-cases``               the three failing cases caught, release 2.2's RTL passed
``frag_top_2_2-handoff``                  views written, every hand-off check passed (largest Liberty
                                          difference 1.65 ps, top views at SS)
========================================  ==============================================================

2 Same layouts
==============

The rebuilt files equal those of runs rel22_02, rel22_03 and rel22_04.
Their digests (md5, the DEFs read without their first two lines) are
listed below. The GDS files differ by their time stamps.

=================================  ==========  ============================
File                               Digest      Equal to
=================================  ==========  ============================
Slice netlist, synthesis           021f683b    run rel22_02
Slice netlist, final               4df72127    run rel22_02
Slice final DEF                    3a9a3b3d    run rel22_02
Top netlist, synthesis             ba10427f    runs rel22_03 and rel22_04
Top netlist, final                 7f8b4735    runs rel22_03 and rel22_04
Top final DEF                      91ffb350    runs rel22_03 and rel22_04
=================================  ==========  ============================

3 Figures
=========

The sign-off figures equal those of runs rel22_02 and rel22_04 (records
compared). The own checks of the top gave::

   flat_summary: func  SS setup worst     10.3 ps  total        0.0 ps  PASS
   flat_summary: func  FF hold  worst      2.9 ps  total        0.0 ps  PASS
   flat_summary: shift SS setup worst    826.8 ps  total        0.0 ps  PASS
   flat_summary: shift FF hold  worst      2.4 ps  total        0.0 ps  PASS
   SCAN SHIFT PASS: 248 chains, 75745 scan flops
   ir_report: VDD   top 1.384% + slice 0.206% = 1.590% (target 2.0%) PASS
   ir_report: VDDA  top 0.159% + slice 0.000% = 0.159% (target 2.0%) PASS
   ir_report: VSS   top 1.259% + slice 0.220% = 1.480% (target 2.0%) PASS

The hand-off's ``README.txt`` names both whole runs' reports as PASS.

4 Not run
=========

``--record`` was not given in this run: the records of runs rel22_02 and
rel22_04 were compared and matched. ``make signoff-release-2``,
``make signoff-release-1`` and CI's ``make test`` were not part of this
run.
