.. ----------------------------------------------------------------------
.. make_04_clean_release_2_0.rst
.. make signoff of release 2.0 from a clean checkout
.. ----------------------------------------------------------------------

==================================================
make_04: release 2.0 from a clean checkout
==================================================

Commit a04278a was cloned into an empty folder, with the locked limits
beside it, and built with::

   make signoff THREADS=8 TOP_THREADS=6

No other run of the project used the machine while it ran. It built the
slice and its views, then ran the slice's whole sign-off run and own
checks beside the derivative's synthesis, layout and whole sign-off run
with the release bars, and then the derivative's own checks, failing
bench cases and hand-off. It started at 03:23:40 UTC and ended at 05:21:14
UTC (1 h 58 min) with::

   SIGNOFF PASS frag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS frag_top_jumbo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   frag_top_jumbo-checks: every check passed
   frag_top_jumbo-bench-cases: every case caught, the design passed every run
   handoff-check: every check passed
   make signoff: every step passed

A first attempt at commit a31c313 stopped within 10 minutes: with the two
branches under one parallel job server, the layout flow's own make ran
its floorplan steps out of order (``No rule to make target
.../2_1_floorplan.sdc``), and every step of the derivative failed after
it. Each step's make now runs one job at a time (commit a04278a); the
slice's steps had passed in that attempt too.

The process tree, sampled every 10 s, peaked at 30.1 GB with the
derivative's sign-off process at 25.4 GB, 23 minutes in.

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
``frag_slice-equivalence``                EQUIVALENT (exit 0)
``frag_slice-scan-shift``                 20 chains of 6,554 flops
``frag_top_jumbo-def``                    derivative from RTL through placement, placed DEF
``frag_top_jumbo-release``                derivative to GDS, whole run with the release bars: SIGNOFF
                                          PASS, 30 checks, record compared (22 of 22), goals 5 of 5
``frag_top_jumbo-checks``                 flat timing, scan shift of 248 chains of 75,742 flops,
                                          four-state check, alert 3 cycles, IR report, keep-out wires,
                                          SLVT 3.7% and 6.0%, floorplan 31 of 31: every check passed
``frag_top_jumbo-check-selftest``,        each failed on its bad input as required
``frag_top_jumbo-scan-shift-selftest``
``frag_top_jumbo-bench-cases``            every case caught, the design passed every run
``frag_top_jumbo-handoff``                views written, every hand-off check passed
========================================  ==============================================================

2 Same layouts
==============

The rebuilt files equal those of runs slice_10 and jumbo_06. Their digests,
with the DEFs and netlists read without their header lines, are listed
below.

=================================  ==========  ==========================
File                               Digest      Equal to
=================================  ==========  ==========================
Slice final DEF                    cff95f78    runs slice_10 and make_03
Derivative netlist, synthesis      0d0ce720    run jumbo_06
Derivative netlist, final          b39055e5    run jumbo_06
Derivative final DEF               1d193b32    run jumbo_06
=================================  ==========  ==========================

Release 1.x's top and ECO 1, whose scripts gained settings in this
release, were rebuilt equal by digest at commit 2e84a7d (run jumbo_06,
section 5); ``make signoff-release-1`` was not run.

3 Figures of release 2.0
========================

Every figure equals run jumbo_06's. The whole run gave setup +19.1 ps at
SS and hold +7.1 ps at FF in both modes, 482.2 mW, a top drop of 1.375% on
``VDD``, 1.25% on ``VSS`` and 0.13% on ``VDDA``, 62,316 cells, 344,564 um2
and MAC rates of 448.9 and 447.1 Gb/s (MTU 1,500) and 452.5 Gb/s on each
port (uncut frames). The own checks gave::

   flat_summary: func  SS setup worst      8.3 ps  total        0.0 ps  PASS
   flat_summary: func  FF hold  worst      7.1 ps  total        0.0 ps  PASS
   flat_summary: shift SS setup worst    822.5 ps  total        0.0 ps  PASS
   flat_summary: shift FF hold  worst      7.1 ps  total        0.0 ps  PASS
   ir_report: VDD   top 1.375% + slice 0.305% = 1.680% (target 2.0%) PASS
   ir_report: VSS   top 1.251% + slice 0.262% = 1.513% (target 2.0%) PASS
   ir_report: VDDA  top 0.129% + slice 0.000% = 0.129% (target 2.0%) PASS
   alert_latency: slice 7 3 cycles (limit 4)

4 Not run
=========

``--record`` was not given in this run: the record of run jumbo_06 was
compared, and matched. ``make signoff-release-1`` and CI's ``make test``
were not part of this run.
