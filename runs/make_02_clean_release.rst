.. ----------------------------------------------------------------------
.. make_02_clean_release.rst
.. make signoff from a clean checkout of the release commit
.. ----------------------------------------------------------------------

================================================
make_02: make signoff from a clean checkout
================================================

Commit ac4bab3 (the top of run top_11 with its sign-off record) was cloned
into an empty folder and built with::

   make signoff THREADS=8 TOP_THREADS=6

First invocation
================

It started at 09:07:27 UTC and ended at 09:42:42 (35 minutes) with::

   make signoff: failed: frag_top-signoff ir-report reports

The top's whole sign-off run had passed 10 checks when the kernel's
out-of-memory killer stopped its main process (18 GB resident), while a
second whole run of the top (``signoff run --release`` in another folder)
and CI's ``make test`` on a fresh clone shared the machine's 47 GB. The
failure is of the machine's load, not of a check. The steps after it still
ran: flat timing passed on the top's extraction, which that run had
written before it stopped, and so did every own check and the hand-off
with its checks; ``ir-report`` and ``reports`` failed for want of the
top's sign-off report. Both layouts came out equal to those of runs
slice_10 and top_11 (the digests of the DEFs without their header lines),
and the slice's whole run gave SIGNOFF PASS with its record compared.

Second invocation
=================

``make signoff`` was run again in the same folder from 09:45 UTC, beside
the top's release run until that ended, and with a watch that would stop
this run, not the release run, if the machine's free memory fell below
3 GB. Make found every layout up to date and rebuilt nothing; every step of
``SIGNOFF_STEPS`` runs again. It ended at 11:10:00 UTC (85 minutes) with::

   SIGNOFF PASS frag_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS frag_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT TIMING PASS
   handoff-check: every check passed
   reports: written to build/reports
   make signoff: every step passed

The slice's and the top's whole runs gave SIGNOFF PASS (28 and 29 checks,
each with its record compared against ``runs/signoff.csv``; the ``lock``
check is not applicable in a clone with no locked limits beside it, and
passes in the release runs below), and flat
timing, the drop report, the four-state check, the alert latency, the top
bench with the slice ports probed, the slice's equivalence proof, the scan
shift of both levels, the top's floorplan check and its failing cases, the
keep-out wire check, the SLVT share, the hand-off with its checks and the
reports all passed, with the figures of runs top_11, flat_04 and
reports_02.

Release runs
============

``signoff run --release`` was run on each level in the repository's own
build folder, at commit 4b7c0f8, which differs from ac4bab3 in documents
and run records only: the slice ended at 09:22:37 UTC with SIGNOFF PASS
(29 checks, its record compared), and the top at 10:39:29 UTC with SIGNOFF
PASS (30 checks, its record compared)::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS frag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
