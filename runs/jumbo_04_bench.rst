.. ----------------------------------------------------------------------
.. jumbo_04_bench.rst
.. Function checks of the derivative with its own bench
.. ----------------------------------------------------------------------

==================================================
jumbo_04: the derivative's bench
==================================================

The derivative's bench is release 1.1's with ``jumbo/tb.patch``, written
from the interface specification and the derivative's plan (section 1) by
an engineer who did not write the derivative's RTL. It keeps every run of
release 1.1 and their names, and changes or adds the items below.

- The rate windows open once every buffer of the port has held its slice,
  as the interface specification (section 5.1) defines them, and last at
  least 20,000 cycles; the window of uncut 9,014-byte frames is refilled
  without a break (review finding J4).
- Frames at the longest length a slice can send (9,248 bytes) on every
  slice, uncut 9,014-byte frames on both ports with every slice loaded,
  and jumbo frames among 64-byte frames, each checked whole.
- Each reset alone, at 8 cycles, in the middle of frames longer than 4 KB
  (in a slice, in its buffer and on the MAC port), with a stream word and
  an AXI access in the first cycle after it ends.
- Latency and the stall are timed at the slice port, through probes of
  the slices' ``in_`` ports (J6), and the expectations that follow the
  buffer's size are scaled to 256 rows (J5).
- ``VERSION`` reads 0x46520200. The slice enable at the stream stage (J1)
  is covered by release 1.1's run ``regs``, which disables slices between
  packets; the case of a disable in the cycle after the stage took a first
  word has no run of its own yet and is listed.

1 Results
=========

``make function-frag_top_jumbo`` (lock, design, bench, coverage and
mutants on the patched RTL and bench, four threads) gave::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_mac_gbps=448.9 bench_mac1_gbps=447.1 bench_mac_window_start=8015
            bench_mac_window_cycles=21000 bench_mac_long_gbps=452.5 bench_mac1_long_gbps=452.5

Lines are covered at 99.8% and branches at 99.4%. Of the mutants, 90.0%
are caught (95.0% of the control mutants). Three survive: the fourth byte
of a status counter and the stall flag's reset value, which survive
release 1.x's draws for the reasons given in the README, and one new to
this draw, bit 1 of ``~offered + 1`` in the east merge's choice of the
next buffer stuck at 1 (``frag_merge.sv``, line 47). That survivor has no
better test yet and is listed.

The figures are those of the bench's own window: 448.9 and 447.1 Gb/s of
frames cut at an MTU of 1,500, and 452.5 Gb/s on each port of uncut
9,014-byte frames, against the plan's bound of 479 Gb/s and the goal of 400.

A second run on the layout of run jumbo_03, ``--only
bench,gatesim,power,ir,goals``, took the checks that had failed in the
whole run for want of the derivative's bench:

::

   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           3 of 3 items passed
   PASS  goals        4 of 4 items passed
   figures: ... bench_mac_long_gbps=452.5 bench_mac1_long_gbps=452.5 power_mw=482.12

The drop of the top reads 1.475% on ``VDD`` (at slice 1, against the top's
share of 1.5%), 1.252% on ``VSS`` and 0.129% on ``VDDA``, at 482.1 mW; the
plan expected release 1.1's 1.38% and 1.32%. With the slice's own drop the
project's IR report gives 1.779% on ``VDD``, 1.514% on ``VSS`` and 0.129%
on ``VDDA``, against 2%, and passes. The ``VDD`` share has 0.025% left, the
derivative's closest margin at sign-off.

2 Failing cases
===============

The bench's new checks were seen failing on bad inputs. On release 1.1's
RTL the gap check fires (167 gap cycles in a 141-beat frame), the long
frames start before their slice has sent them, the long-frame rate comes
out at 251.9 Gb/s against 400, and the stall and alert sections fail. On
deliberately broken copies (``mac_last`` stuck high, the AXI reset also
resetting the core), the cut-off and reset checks fire. Those inputs were
built in a scratch folder and are not kept in ``tests/cases`` with a make
target, so they cannot be run again from the repository; that is listed.

Weak points of the bench: the bound on gaps inside a frame is loose (the
derivative stays at least one cycle below it); the bench's own long
packets carry no inner checksum; and after a core reset the odd slices
take their first word a cycle earlier than the even ones, which the bench
allows up to 8 cycles, since the specification says only that the access
is accepted normally.
