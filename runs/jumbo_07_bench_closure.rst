.. ----------------------------------------------------------------------
.. jumbo_07_bench_closure.rst
.. The derivative bench's open items closed
.. ----------------------------------------------------------------------

==============================================
jumbo_07: the derivative bench's open items
==============================================

Run jumbo_04 left three items of the derivative's bench open: a mutant of
the derivative's draw that no run caught (``frag_merge.sv``, line 47), no
run for review finding J1, and failing cases that were not kept. This run
changed ``jumbo/tb.patch`` and added the cases of ``tests/cases/bench_jumbo``
with ``make frag_top_jumbo-bench-cases``. The RTL is unchanged. The bench
keeps its twelve runs, which the sign-off command's limit allows at most,
so the new checks sit in the runs ``merge`` and ``regs``.

1 Mutant of the east merge's choice
===================================

Bit 1 of ``~offered + 1`` stuck at 1 changes the east merge's choice of
the buffer that follows only while the merge has no grant, and only when
the last frame of port 1 came from slice 6 and slices 4, 5 and 7 have
frames ready in the same cycle, slice 7's one row long. The mutant then
grants slices 4 and 5 together and their rows are ORed onto the port.
Release 1.x's loop of frames ready together never meets that case on the
derivative, because the stream stage brings the south row's words one
cycle late. The new loop in ``merge`` offers the south row's packets one
cycle ahead, so that every buffer of a port has its frame ready in the
same cycle, after a frame from each slice in turn, with frames of 2 to 4
words. On the mutant (``merge_draw.patch``) the run fails with::

   MISMATCH cycle 2300: MAC port 1 slice 5 packet 146 frame 146 beat 0: byte 1 is 6c, expected 2c
   MISMATCH cycle 3301: merge: frames of 2 words ready together at the buffers after a frame of slices 2 and 6 came out wrong

and the sign-off command's own mutant run catches it (``7,all,caught,test=merge``).

2 Review finding J1
===================

In ``regs`` a write that clears the enable bits of slices 1, 3, 5 and 7
lands at the same edge in twelve trials, and a packet of 132 words is
offered one cycle later in each. The run requires every packet whose first
word was taken to be taken through its last word, the packet behind it or
a refused one to wait for the enable, and at least two trials to take the
first word before the first refusal. On the derivative, first words are
taken in trials 0 to 5 and refused from trial 6, each packet whole; trial
4 is the finding's case, the enable falling in the cycle after the stage
took the first word. A copy whose stage ignores the enable
(``stage_enable_ignored.patch``) fails with ``slice 1 took a first word at
cycle 28865 with its enable low, trial 0 of the disable sweep``, and one
that stops a started packet (``stage_packet_cut.patch``) with ``slice 1
stopped taking its packet at word 6``.

3 Failing cases
===============

``make frag_top_jumbo-bench-cases`` builds each broken copy, runs the runs
that must catch it and the unbroken copy in the same runs, and fails if a
case passes, lacks its message, or the unbroken copy fails. It uses the
project's four-state simulator. Its last lines were::

   merge_draw             merge        caught
   stage_enable_ignored   regs         caught
   stage_packet_cut       regs         caught
   frag_top_jumbo-bench-cases: every case caught, the design passed every run

The cases are release 1.1's RTL (``jumbo`` and ``alert``), ``mac_last``
stuck high, the AXI reset also resetting the core, the beat store's reset
lost, both reset synchronizers held ten cycles long, and the three above.
Pointed at the bench of run jumbo_04, the target failed: the merge and
stage cases were missed.

4 Function checks
=================

``make function-frag_top_jumbo THREADS=4`` on the new bench passed every
check, and so did the bench, coverage and mutants of the whole run of run
jumbo_06, which ran the same bench:

==========================  =====================  =====================
Figure                      jumbo_04               jumbo_07
==========================  =====================  =====================
Bench runs                  15 of 15               15 of 15
Lines, branches             99.8%, 99.4%           99.8%, 99.4%
Mutants, all                90.0% (27 of 30)       93.3% (28 of 30)
Mutants, control            95.0% (19 of 20)       95.0% (19 of 20)
MAC rate, MTU 1,500         448.9, 447.1 Gb/s      448.9, 447.1 Gb/s
MAC rate, uncut frames      452.5, 452.5 Gb/s      452.5, 452.5 Gb/s
==========================  =====================  =====================

Three mutants survive. Two are those of release 1.x (the fourth byte of a
status counter, the stall flag's reset value). The third, in the control
draw, holds ``expect_first`` of slice 7's ingress at 1. In the derivative
the south row's slices have their enable tied high and the stream stage
applies it, so the mutant only lowers ``in_ready`` inside a packet during
a gap in its words while the slice's records are full. The interface
specification (section 4.1) leaves ``in_ready`` free there, so no run can
fail on it without asserting a timing that the specification does not
give. The RTL and the draw are those of run jumbo_04, whose control draw
also had one survivor. It is listed in the README.

5 Weak points and what was not run
==================================

- The later revision of ``jumbo/tb.patch`` from the first round (generated
  long packets at fixed table places with a seed of their own) was left
  out: it fixes no fault, and the committed revision passes the function
  checks.
- The J1 and stage copies were run only in the project's simulator; the
  merge mutant also in the sign-off command's mutant run.
- ``merge``'s count of first-beat waits (at least 20) depends on the random
  stream; on an earlier revision of the bench one simulator saw 18. Its
  margin is thin.
