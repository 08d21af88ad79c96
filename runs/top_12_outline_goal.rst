.. ----------------------------------------------------------------------
.. top_12_outline_goal.rst
.. Whole sign-off run of the top with its outline as a locked goal
.. ----------------------------------------------------------------------

=========================================
top_12: the top's outline as a locked goal
=========================================

The top's RTL is frozen, so its outline joined the locked limits: a goal on
``die_area_um2`` of at most 283,064 um2, the 820.0 by 345.2 um outline that
*frag_top layout*, section 1, derives. The limits file was copied from the
lock unchanged, and the layout of run top_11 was signed off again with
``signoff run signoff/frag_top.toml -j 6 --record`` at commit 1d84245. The
layout was rebuilt from the release's scripts first, and its DEF came out
equal to run top_11's (the same digest with dates left out).

The run gave SIGNOFF PASS with 29 checks passed. The lines of its log that
bear on the goal and the record are given below.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=2.8306e+05 ... setup_slack_ns=0.009704 hold_slack_ns=0.009628 ...
    SIGNOFF PASS frag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every recorded figure equals that of run top_11, so ``runs/signoff.csv`` is
unchanged by the run: setup +9.7 ps at SS, hold +9.6 ps at FF, 56,016 cells
at synthesis, 471.7 mW and a die of 283,064 um2, at its bound. The DRC took
82 minutes beside the ECO's layout runs, against 50 alone.
