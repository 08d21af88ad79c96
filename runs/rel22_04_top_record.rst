.. ----------------------------------------------------------------------
.. rel22_04_top_record.rst
.. Release 2.2's top: whole run with its record
.. ----------------------------------------------------------------------

=================================================
rel22_04: release 2.2's top, whole run and record
=================================================

The third layout of run rel22_03 (commit ade0375, unchanged) was given a
whole sign-off run with ``--record`` that ran to its end::

   signoff run signoff/frag_top_2_2.toml -j 14 --record

It ran alone on the machine from 04:51 to 06:09 UTC (1 h 18 min, DRC the
longest check) and ended with::

   PASS  ir           3 of 3 items passed, 2692 s
   PASS  routing      6 of 6 items passed, 3485 s
   PASS  sdc          20 of 20 items passed, 4264 s
   FAIL  drc          3 of 4 items passed, 4674 s
           fail pending/*: nothing fails under the pending row frag_top_2_2:drc: remove the row
           note: the deck ran on 706 of the die's 3526 windows; --seed draws others
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row frag_top_2_2:record: remove the row
           note: 25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL frag_top_2_2 (not signed off): 28 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, faults

Both failures are the two rows of ``signoff/pending`` that run rel22_03
left, which the run found nothing under: DRC found no violation in its 706
windows, and the record's 25 figures were written. The two rows were
removed with the record's rows (commit b49b570). Every other check passed,
with the figures of run rel22_03: setup +8.8 ps at SS, hold +7.3 ps at FF,
drop 1.38% ``VDD``, 1.26% ``VSS`` and 0.16% ``VDDA``, mutants 93.3 / 95.0%
with the three survivors of releases 2.0 and 2.1, and the MAC rates of the
README.

1 Own checks and hand-off
=========================

``make frag_top_2_2-checks`` and ``make frag_top_2_2-handoff`` then ran on
the same build. Flat timing gave the figures of run rel22_03 (+10.3 / +2.9
ps func, +826.8 / +2.4 ps shift), and the drop report of both levels,
which reads the whole runs of rel22_02 and this run, passed::

   ir_report: VDD   top 1.384% + slice 0.206% = 1.590% (target 2.0%) PASS
   ir_report: VDDA  top 0.159% + slice 0.000% = 0.159% (target 2.0%) PASS
   ir_report: VSS   top 1.259% + slice 0.220% = 1.480% (target 2.0%) PASS
   frag_top_2_2-checks: every check passed

The hand-off, ``build/handoff_2_2/``, passed every check. The largest
difference of a Liberty arc against the timer is listed below for each
view.

===================================  ======  ======================
View                                 Arcs    Largest difference
===================================  ======  ======================
``frag_slice``, SS / TT / FF         1,688   0.52 / 0.44 / 0.36 ps
``frag_top`` func, SS / TT / FF      13,380  1.65 / 1.24 / 0.91 ps
``frag_top`` shift, SS / TT / FF     13,384  1.65 / 1.24 / 0.91 ps
===================================  ======  ======================

Four arcs of each top view, the setup of ``rst_n`` and ``axi_rst_n``, are
bounded by ``set_max_delay`` alone and were not compared, as in release
2.0.

2 Not run
=========

``signoff run --release`` and ``make signoff`` from a clean checkout were
not part of this run.
