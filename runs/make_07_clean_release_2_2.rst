.. ----------------------------------------------------------------------
.. make_07_clean_release_2_2.rst
.. make signoff of release 2.2 from a clean checkout, the top's whole
.. run after the slice's
.. ----------------------------------------------------------------------

============================================================
make_07: release 2.2 from a clean checkout, levels in order
============================================================

This record holds two runs: run order_01, the top's levels and power
checks with no whole run of the slice beside them, and run make_07,
``make signoff`` from a clean checkout of commit b4d5125, in which the
top's whole run starts only after the slice's has ended.

1 Run order_01: the top judged without the slice's run
======================================================

Release 2.2 was rebuilt from commit 3c51f4b's files in an empty build
folder: the slice with ``THREADS=6`` and the top with ``TOP_THREADS=8``
(final DEFs 3a9a3b3d and 91ffb350, as in run make_06). No whole run of
the slice had been made in that folder. The top's levels and power
checks were then run alone::

   signoff run signoff/frag_top_2_2.toml -j 4 --only levels,power --out build/signoff/repro_no_slice_run

They ended with::

   PASS  power        3 of 3 items passed, 513 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail frag_slice: no run of its own has judged this GDS; see 'signoff help levels'
   figures: power_mw=164.36

These are the two items that failed in ``make signoff`` at commit
3c51f4b. The power of the eight slices (40.04 mW each in the slice's
whole run, 320.3 mW together) is the difference between 164.36 mW and
the recorded 484.64 mW: the top counts each slice at its own run's
figure, and without that run it counts none.

At commit 3c51f4b, ``make signoff`` ran the slice's whole run in one lane
and the top's layout followed by the top's whole run in the other. The
top's layout ends a few minutes after the slice's (top GDS at 21:01:47,
slice GDS at 20:57:19 in run make_07), while the slice's whole run takes
about 12 minutes, so the top's whole run started while the slice's was
still going. A whole run empties its folder first, so the top's levels
check found the slice's report only if it ran after the slice's run had
ended. Run make_06 passed on this machine; the order was not fixed.

2 The change
============

- ``make signoff`` (commit b4d5125) runs the slice's whole run beside the
  top's layout to GDS (``frag_top_2_2-def``, ``frag_top_2_2-final``);
  then the top's whole run beside the slice's own checks; then the last
  steps as before.
- The top's ``frag_top_2_2-signoff`` and ``frag_top_2_2-release``
  targets need the slice's report (``build/signoff/frag_slice_2_2/report.json``),
  which the slice's release run makes when it is missing or older than
  the slice's GDS (commit cd62d09), so a top run alone does not start
  without it.

No limit, check, configuration, design file or layout script changed.

3 Run make_07
=============

Commit b4d5125 was cloned into an empty folder, with the locked limits
beside it and an empty build folder, and built with::

   make signoff THREADS=6 TOP_THREADS=8 R22_SIGNOFF_THREADS=12

It started at 20:55:02 UTC and ended at 22:19:13 UTC (1 h 24 min). For
its first 16 minutes, run order_01 and the working build's top layout
ran beside it; nothing else of the project ran after that. The slice's
report was written at 21:09:34 and the top's whole run began at
21:09:39. It ended with::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frag_slice_2_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   frag_slice_2_2-checks: every check passed
   PASS  power        3 of 3 items passed, 952 s
   PASS  drc          3 of 3 items passed, 3908 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   figures: ... power_mw=484.64 ... setup_slack_ns=0.008793 hold_slack_ns=0.007323 ...
   SIGNOFF PASS frag_top_2_2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   frag_top_2_2-checks: every check passed
   release_2_2-bench-cases: every case caught, release 2.2's RTL passed every run
   handoff-check: every check passed
   make signoff: every step passed

Both whole runs took the release bars and compared their records with
runs rel22_02 (slice) and rel22_04 (top). The machine's used memory,
sampled every 10 s, peaked at 33.2 GB at 21:43 UTC; ``time`` gave
27.5 GB as the largest single process.

4 Same layouts
==============

The rebuilt files equal those of runs rel22_02, rel22_03, rel22_04 and
make_06. Their digests (md5, the DEFs read without their first two
lines) are listed below. The GDS files differ by their time stamps.

=================================  ==========
File                               Digest
=================================  ==========
Slice netlist, synthesis           021f683b
Slice netlist, final               4df72127
Slice final DEF                    3a9a3b3d
Top netlist, synthesis             ba10427f
Top netlist, final                 7f8b4735
Top final DEF                      91ffb350
=================================  ==========

5 Figures
=========

The sign-off figures equal the records of runs rel22_02 and rel22_04
(compared by the runs). The own checks of the top gave::

   func  SS setup   10.3 ps     func  FF hold   2.9 ps
   shift SS setup  826.8 ps     shift FF hold   2.4 ps
   SCAN SHIFT PASS: 248 chains, 75745 scan flops
   ir_report: VDD   top 1.384% + slice 0.206% = 1.590% (target 2.0%) PASS
   ir_report: VDDA  top 0.159% + slice 0.000% = 0.159% (target 2.0%) PASS
   ir_report: VSS   top 1.259% + slice 0.220% = 1.480% (target 2.0%) PASS

The slice's scan shift passed on 20 chains of 6,554 flops. The
hand-off's largest Liberty difference is 1.65 ps, and its
``README.txt`` names both whole runs' reports as PASS.

6 Not run
=========

``--record`` was not given: the records of runs rel22_02 and rel22_04
were compared. ``make signoff-release-2``, ``make signoff-release-1`` and
the top's levels and power checks on the working build after a slice run
were not run. The failure was seen on this machine only as run order_01,
with no slice run present; a top run that overlaps a slice run in
progress was not staged.
