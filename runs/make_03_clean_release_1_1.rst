.. ----------------------------------------------------------------------
.. make_03_clean_release_1_1.rst
.. make signoff from a clean checkout, both releases
.. ----------------------------------------------------------------------

==================================================
make_03: make signoff from a clean checkout
==================================================

Commit 89cf7d7 was cloned into an empty folder, with the locked limits
beside it, and built with::

   mkdir -p build && make signoff THREADS=8 TOP_THREADS=6

It rebuilt the slice and release 1.0's top from RTL to GDS, ECO 1 on that
top, and ran every step of ``SIGNOFF_STEPS``. It started at 19:22:30 UTC
and ended at 22:40:31 UTC (3 h 18 min) with::

   SIGNOFF PASS frag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS frag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS frag_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   frag_top-eco-checks: every check passed
   make signoff: every step passed

1 What ran
==========

The steps and their results are listed in the table below, in the order
in which ``make signoff`` runs them.

================================  ==============================================================
Step                              Result
================================  ==============================================================
``frag_slice-signoff``            SIGNOFF PASS, 29 checks, record compared
``frag_slice-views``              LEF and Liberty of the slice at each corner
``frag_top-signoff``              SIGNOFF PASS, 30 checks, record and lock compared
``frag_top-eco-signoff``          ECO stage on the rebuilt top, SIGNOFF PASS, 31 checks
``flat-timing``                   FLAT TIMING PASS: func +4.1 / +7.0 ps, shift +820.0 / +5.0 ps
``frag_slice-adder-timing``       pass, with its failing cases
``ir-report``                     IR REPORT PASS: VDD 1.685%, VSS 1.581%, VDDA 0.129%
``xcheck``, ``alert-latency``     XCHECK PASS; 3 cycles at all eight slices
``top-probe``                     every run of the top bench with the slice ports probed
``frag_slice-equivalence``        EQUIVALENT (exit 0)
scan shift of both levels         20 chains of 6,554 flops; 248 chains of 73,686 flops
floorplan checks, keep-out wires  pass, with their failing cases
``vt-share``                      SLVT 3.7% slice, 4.8% top
``handoff``, ``reports``          views written, every hand-off check passed
``frag_top-eco-checks``           flat +2.4 / +5.7 ps and +820.0 / +5.3 ps, scan shift of 248
                                  chains of 73,830 flops, four-state check, alert 3 cycles,
                                  IR 1.685 / 1.581 / 0.129%, keep-out wires, SLVT 4.8%,
                                  floorplan items as in release 1.0's final DEF
================================  ==============================================================

2 Same layouts
==============

The rebuilt databases are those of the releases. The digests of the files,
with the DEFs read without their header lines, are listed below.

=================================  ================================  ==========================
File                               Digest (md5)                      Equal to
=================================  ================================  ==========================
Slice final DEF                    cff95f78c9a496d92d06d6b2e0b8e4c7  run slice_10
Top netlist after synthesis        2347183fb4fa4ab97eb5b011e6bfd053  release 1.0's top
Top final DEF, release 1.0         35753dbb7478db62230fd2f7253e6d54  run top_11
ECO netlist after synthesis        b985249787dd6f6bc37564d2505d3a45  run eco_01
ECO final DEF, release 1.1         77a444a5a5b03d633c4c6eda5fa08548  run eco_01
=================================  ================================  ==========================

The comment above ``TOP_DONT_USE`` in ``tools/top.mk``, corrected at this
commit, changed neither the top's netlist nor its final DEF.

3 Figures of release 1.1
========================

The whole run of ECO 1's configuration gave the figures of run eco_01:
setup +9.1 ps at SS and hold +5.8 ps at FF, drop 1.38% on ``VDD``, 1.32% on
``VSS`` and 0.13% on ``VDDA``, 471.7 mW, cell area 13,608 um2, DRC 0, 876
cells added, none moved or removed, 1,231 nets routed again, and the MAC
ports at 448.9 and 447.8 Gb/s. Release 1.0's top gave those of run
top_12: +9.7 / +9.6 ps, 1.38% / 1.32% / 0.13%, 471.7 mW.

4 Machine
=========

The make's process tree peaked at 30.5 GB (sampled every 10 s, with no
sample from 19:28 to 19:30), and its largest process at 24.3 GB. The run was
not alone in the machine's memory: the derivative's layout runs and its
first sign-off runs (runs jumbo_01 to jumbo_03) ran beside it, at the
lowest priority for the kernel's out-of-memory killer. The killer stopped
two of the derivative's sign-off runs, when the machine's 47 GB ran out,
and touched no process of this run.
