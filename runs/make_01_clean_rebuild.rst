.. ----------------------------------------------------------------------
.. make_01_clean_rebuild.rst
.. First make signoff from a clean checkout, stopped during the top's DRC
.. ----------------------------------------------------------------------

=====================================================
make_01: make signoff from a clean checkout (stopped)
=====================================================

Commit 7cf0fb1 was cloned into an empty folder and built with::

   make signoff THREADS=8 TOP_THREADS=6

The run started at 05:39:26 UTC. It was stopped by hand at about 06:33,
during the DRC deck of the top's whole sign-off run, because the top was
changed while it ran (run top_11): the Liberty check of the top, run over
every port on the closure layout of run top_10, found arcs that the view
misstated, and the fix needed a new top layout. The steps after the top's
sign-off (flat timing, the own checks, the hand-off and the reports) were
not reached in this run.

What the run showed is listed in the table below.

======================================  ================  ==============================================
Step                                    Time (UTC)        Result
======================================  ================  ==============================================
Slice synthesis and layout to GDS       05:39 to 05:40    DEF equal to that of run slice_10 (the
                                                          digest of the DEF without its header lines)
Slice whole sign-off run                05:40 to 05:46    SIGNOFF PASS, 28 checks, ``record`` included
                                                          (figures equal to ``runs/signoff.csv``)
Slice views, top synthesis and layout   05:46 to 05:50    DEF equal to that of run top_10
Top whole sign-off run                  05:50 to 06:33    20 checks passed before it was stopped
                                                          (``routing`` at 2,395 s), DRC not finished
======================================  ================  ==============================================

The slice's run ended with::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.018269 hold_slack_ns=0.009931 ...
   SIGNOFF PASS frag_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the top's run had passed, before it was stopped::

   PASS  slack        36 of 36 items passed, 519 s
   PASS  lvs          7 of 7 items passed, 911 s
   PASS  ir           3 of 3 items passed, 1653 s
   PASS  routing      6 of 6 items passed, 2395 s

A clean checkout therefore rebuilds both layouts of the closure runs
exactly, at the pinned thread counts. This run is not the release run:
``make signoff`` was run again from a clean checkout after the change
(run make_02).
