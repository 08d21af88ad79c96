.. ----------------------------------------------------------------------
.. slice_10_revision2_limits.rst
.. Whole sign-off of the slice against the revised limits
.. ----------------------------------------------------------------------

=================================================
slice_10: whole sign-off against revised limits
=================================================

The slice's limits gained a goal on its outline, ``die_area_um2`` at most
18,682 um2 (196.56 by 95.04 um, the 52% starting utilization of the first
synthesis). Neither the slice's RTL nor its scripts changed, so the routed
database of run slice_09 was judged again by a whole run::

   signoff run signoff/frag_slice.toml -j 8 --record

The run passed every check and wrote the same figures to
``runs/signoff.csv`` as slice_09, so the file did not change. Its last lines
were::

   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=18681 core_area_um2=18096 ... setup_slack_ns=0.018269 hold_slack_ns=0.009931 ...
   SIGNOFF PASS frag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed in the table below.

=======================  ==============  ===========================
Figure                   slice_09        slice_10
=======================  ==============  ===========================
Die area                 18,681 um2      18,681 um2 (limit 18,682)
Setup slack, SS          +18.3 ps        +18.3 ps
Hold slack, FF           +9.9 ps         +9.9 ps
Checks passed            28              28
=======================  ==============  ===========================

The layout was not rebuilt from RTL for this run. A clean rebuild is part
of ``make signoff``.
