.. ----------------------------------------------------------------------
.. jumbo_05_drop_and_input_hold.rst
.. Cause of the derivative's VDD drop, first input hold trial
.. ----------------------------------------------------------------------

==========================================================
jumbo_05: the derivative's VDD drop and a first hold trial
==========================================================

Run jumbo_03 left the derivative's top with 1.475% of ``VDD`` drop at
slice 1 against the top's share of 1.5%, where the plan expected release
1.1's 1.38%, and with flat hold at FF of -6.4 ps (func) and -6.7 ps
(shift) at the stream stage of slice 7 and two scan inputs of buffer 7.
This run found the cause of the drop, fixed the bump rows, and tried a
first hold repair that did not last through routing.

1 Drop at slice 1
=================

The drop map of run jumbo_04 (sign-off's ``ir`` voltages of every
instance) puts the worst ``VDD`` node of the top at slice 1, and the
slices of the columns at x 102 and 512 um read 0.7 to 1.1 mV more than in
release 1.1 while those at x 307 and 717 um read the same. The grid over
slice 1 is the same in both layouts: the M7, M8 and M9 straps over the
slice, 54, 9 and 20 of them, stand at the same offsets from the slice
(read from both final DEFs), and so do the bumps over it.

The sign-off command's own drop script was run again outside it on the
derivative's final database with changed powers, one thread each:

=====================================================  ===========  ================
Case                                                   VDD drop     At
=====================================================  ===========  ================
Derivative, every instance's power (as run jumbo_04)   1.47%        slice 1
Derivative, the stream stages' power set to zero       1.47%        slice 1
Derivative, slices' power alone                        1.47%        slice 1
Release 1.1 (run eco_01), slices' power alone          1.38%        slice 1
Derivative, slices alone, eleven spine bump rows       1.37%        slice 1
=====================================================  ===========  ================

The top's own cells, the stream stages among them, do not set the drop at
slice 1: the grid and its bumps do. The bump rows over the spine are
spread evenly between the rows over the slices, at most a bump pitch
(30 um) apart. Release 1.1's 140 um spine took seven rows 23.1 um apart,
the first 0.6 um beyond the spine edge; the derivative's 215 um spine took
nine rows 26.0 um apart, the first 3.5 um beyond the edge, so the nearest
spine bumps stood further from the slices' north half. The plan had
counted three more rows of the release's spacing; the script gave two at
a wider one.

The fix puts the spine's rows no further apart than release 1.1's
23.125 um (``TOP_SPINE_BUMP_ROW_UM`` in ``flow/jumbo/config.mk``, read by
``flow/scripts/top_pdn_post.tcl``, which keeps the bump pitch when the
variable is not set). The spine then takes eleven rows 21.7 um apart,
and the top has 235 ``VDD`` and 235 ``VSS`` bumps where it had 207 of
each. The plan (section 8) is corrected.

2 Input hold at the clock tree
==============================

Sign-off counts the input budgets from the mean clock arrival of the top's
registers, 343.1 ps at FF; flat timing counts them from the mean of the
top's and the slices' registers, 334.7 ps. The worst end, ``enc_last[7]``
into ``u_stream[7].g_stage.u_stage.held_word[196]``, is clocked at 412.4 ps
behind a clock gate, and read::

   sign-off  +1.9 ps   (reference 343.1 ps, func, FF)
   flat      -6.4 ps   (reference 334.7 ps, func, FF)

A first trial lowered the inputs' minimum delays by 15 ps after the
release's repair at the clock tree and repaired hold once more (471 ends,
1,222 buffers). At the clock tree the inputs then held 25 ps past the mean
in the flow's estimate, but after routing the flow's final report read
the inputs at +3.7 ps again (``scan_in[247]`` into buffer 7): the padded
budget was no longer in force at global routing, whose repair and buffer
removal reworked those nets, and the routed wires took the rest. The
trial's layout was not signed off. The next run (jumbo_06) repairs the
inputs on the routed database instead.

3 Not run
=========

No sign-off run was made on this run's layout. The drop figures of the
table are from the sign-off command's drop script run by hand on the
databases of runs jumbo_04 and eco_01, not from a sign-off run.
