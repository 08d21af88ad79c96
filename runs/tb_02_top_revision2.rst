.. ----------------------------------------------------------------------
.. tb_02_top_revision2.rst
.. Top testbench runs on the frame buffers of revision 2
.. ----------------------------------------------------------------------

=================================================
tb_02: top testbench on the frame buffers
=================================================

The top testbench was rewritten for revision 2 of the top (interface
specification, sections 2.2, 5.1, 5.3 and 5.4) from the specification alone,
and run on the RTL of commit 9d2b811 with the bench of commit 6b6c305. The
verification document (section 2) describes the bench, its sets, checks and
runs. This record gives what was run and what it found.

Runs made
=========

The sign-off command ran the bench, and on a copy of the bench without the
gap rule (below) also coverage and mutants, each in a copy of the repository
at commit 6b6c305::

   signoff run signoff/frag_top.toml --only design,bench -j 3
   signoff run signoff/frag_top.toml --only design,bench,coverage,mutants -j 3

The probe build, which adds ``tb/frag_top_probe.sv`` to the bench files, ran
in Verilator 5.046 (``--binary --timing``) and in the four-state simulator.
The four-state simulator also ran ``reset_min`` from two random two-state
starts of ``frag_top``.

Changes to the bench
====================

The changes follow sections 5.1, 5.3 and 5.4 of the interface specification.

- The round-robin check between slices is gone, since the order of frames of
  different slices on a port is free. A new frame is matched to the slice of
  its port whose next frame its first beat equals, and each slice's frames
  are checked in order.
- Every beat is compared with row k of its frame, 512 bits at a time, with
  ``mac_keep``, ``mac_last`` and zero bytes past the end.
- Inside a frame of at most 64 rows ``mac_valid`` may not fall (the gap
  rule). The first such frame of each port fails a run, and the run prints
  how many frames it saw with a gap.
- The workload set now holds cut packets (three of 6,000 to 9,014 bytes per
  slice at an MTU of 1,500, sent three times over). The run prints the port
  rates over the window of section 5.1 and fails below 400 Gb/s.
- New ``jumbo`` run: the 9,000-byte packet into an idle slice, one slice of
  each port at a time, then three uncut 9,014-byte frames per slice on all
  slices (``mac_long_gbps``, ``mac1_long_gbps``, at least 136 Gb/s).
- New ``counters`` run: 65,540 one-word packets per slice while the alert
  rises 65,540 times, then 65,540 two-word frames per slice, with every
  status counter read past 65,535.
- The ``merge`` run adds frames ready together on an idle port after a frame
  from each slice in turn, and the shortest frames back to back (two words,
  one row, and one word in a last row). Its blocked phase now fills the
  buffers first.
- The ``alert`` run fills the buffers behind blocked ports, raises the alert
  and releases the ports: every slice must send its whole frames, the ports
  must then fall quiet while the stall lasts, and the slices must take input.
  Two frames longer than a buffer are stalled in their middle.
- The ``reset_core`` run blocks the ports before four of its six resets, so
  that the buffers are full, and each round sends the other half of every
  slice's packets, so that a row from before a reset would match no frame.
  The ``reset_axi`` run holds full buffers through two of its AXI resets.
- The ``regs`` run disables the slices inside a packet of 1,027 words whose
  input has gaps.
- Probe build only: the stall at every slice's ``out_valid``, the fall of
  ``out_ready`` only with a full buffer, no frame of at most 64 rows at the
  MAC before its slice sent its last word, and the latencies of section 4.2
  at the slice ports (``top_first_word_cycles``, ``top_jumbo_cycles``).
- ``+test=mixed +seed=2`` was dropped to stay within twelve runs.

Results
=======

The results of the sign-off build are listed below. The probe build and the
four-state simulator gave the same results and figures.

==================  =======  ======  ==========================================
Run                 Cycles   Result  Figures
==================  =======  ======  ==========================================
``workload``        6,954    fail    ``mac_gbps`` 403.4, ``mac1_gbps`` 402.5
``merge``           7,874    fail
``ids``             2,064    fail
``idwrite``         3,486    fail
``regs``            31,722   fail
``alert``           6,784    fail
``reset_core``      4,117    fail
``reset_axi``       3,038    fail
``reset_min``       4,440    fail
``mixed``           6,878    fail
``counters``        393,842  pass
``jumbo``           9,580    fail    ``mac_long_gbps`` 252.0, ``mac1_long_gbps``
                                     252.0; probe build ``top_first_word_cycles``
                                     9, ``top_jumbo_cycles`` 587
==================  =======  ======  ==========================================

Every failing run fails on the gap rule alone. With the rule left out, all
twelve runs pass in both builds and both simulators. The twelve runs take
3.4 s of simulation in the sign-off build.

The gap rule against the RTL
============================

Section 5.1 lets ``mac_valid`` fall inside a frame only while the frame's
next row is not yet in the SRAMs, which happens only to a frame longer than
the buffer. The RTL lets it fall for a cycle inside most frames that fit the
buffer. The table below gives the frames with a gap in each run, for ports
0 and 1.

==================  ===============  ==========================================
Run                 Frames with gap  Where the first gap fell
==================  ===============  ==========================================
``workload``        193, 194         24-row fragment, before beat 5
``merge``           108, 126         2-row frame, before beat 1
``ids``             34, 33           11-row frame, before beat 5
``idwrite``         10, 10           10-row frame, before beat 2
``regs``            11, 13           20-row frame, before beat 5
``alert``           24, 24           10-row frame, before beat 5
``reset_core``      35, 44           5-row frame, before beat 4
``reset_axi``       48, 56           6-row frame, before beat 5
``reset_min``       69, 76           8-row frame, before beat 5
``mixed``           202, 201         10-row frame, before beat 5
``jumbo``           24, 24           24-row fragment, before beat 5
==================  ===============  ==========================================

In the workload run most gaps fell before beat 1. In the jumbo run every
24-row fragment that left while its slice sent the next one had one gap,
before beat 5, and the last fragment, whose slice was idle, had none. The
design specification (section 3.3) gives the cause for a frame whose slice is
sending: a read that gives way to a write leaves the output stage one beat
short. In the alert run, though, the gaps fell in 600-byte frames whose
slices were stalled, so that no write competed, once the ports were released
after 700 cycles of blocked ``mac_ready``. The bench was not changed to pass
either case, and the RTL was not changed.

Mutants
=======

The default draw was run twice on the copy of the bench without the gap
rule. On the RTL of commit 138059a it caught 27 of 30 mutants over all
modules and 20 of 20 in control logic. One survivor was in the merge: the
choice of the next buffer (``following_next`` of the east merge) could take
two buffers at once when the port is idle and three or four frames become
ready together. The ``merge`` run now makes frames of one length ready
together on an idle port after a frame from each slice in turn. Private
copies of the RTL with that fault at each of the three places where the next
buffer is chosen each failed the ``merge`` run and at least one other.

On the RTL of commit 9d2b811 the draw caught 28 of 30 over all modules (bar
26) and 20 of 20 in control logic (bar 14), and 4 more were proved to change
no output. The survivors are listed below.

======  ===============================================================================
Mutant  Why no run shows it
======  ===============================================================================
4       Bit 7 of the increment of one byte of slice 4's ``SLICE_FRAGMENTS`` inverted. The
        ``counters`` run carries every counter past 65,535, and a private copy with bit 7
        of the third byte inverted failed it, so this is the fourth byte, which only
        2^24 frames reach (about 67 million cycles at four slices a port)
10      The reset value of a slice's stall flag stuck at 0, the value that its reset
        writes anyway. The slice RTL is frozen
======  ===============================================================================

The survivors of revision 1 now have tests. A private copy of the RTL with
bit 7 of every status counter's third byte inverted failed the ``counters``
run (``ALERT_COUNT``, ``SLICE_PACKETS`` and ``SLICE_DROPS`` read 0x00810004
for 0x00010004). A private copy with the ingress first-word flag of every
slice stuck at 1 failed the ``regs`` run, whose slices then stopped inside
their packets after the disable.

Coverage reached 99.8% of lines (1,086 of 1,088) and 99.4% of branches (461
of 464). The points not reached lie in the slice: a UDP checksum of zero,
which no top set holds, one branch of the aligner and one of the planner.

The new checks were seen failing in a private copy of the bench with
tightened limits, each in the run that measures it: first word 8 cycles (9
seen), jumbo 586 cycles (587), 450 Gb/s for the workload (403.4 and 402.5
seen), 300 Gb/s for the long frames (252.0 seen), and ``out_ready`` allowed
to fall only with 4 rows or 4 frames more than a full buffer. The stall check
failed with its window one edge earlier than section 5.3 gives, and the gap
rule fails on the current RTL.

Questions on the specification
==============================

- Section 5.1 lets ``mac_valid`` fall inside a frame only for a frame longer
  than the buffer. Its rate table says that the read of a frame whose slice
  is sending gives up at most one cycle in four, and the design specification
  says that such a cycle leaves a gap on the MAC stream. Either the output
  stage must cover those cycles, or section 5.1 must allow the gap. The bench
  follows the text of section 5.1.
- The window of the workload run counts from the first cycle in which every
  slice "has sent a word". The bench takes this at the MAC ports, which the
  sign-off bench sees, and uses one window for both ports.
- "About 255 Gb/s" for frames longer than the buffer is not read as a limit.
  The bench requires at least one slice's rate and prints the figure (252.0).
- "16 frames held, with the row and staging registers occupied as well"
  leaves open whether those registers hold rows of a 17th frame. The bench
  allows ``out_ready`` to fall from 15 frames, counting a frame in progress.

Later RTL
=========

The bench check was repeated on the RTL of commit 98703e1, in which a due read
keeps its cycle against its own slice's next row. The ports then carry 445.0
and 443.5 Gb/s in the workload run, and the long frames still 252.0 Gb/s.
The same eleven runs fail on the gap rule alone (164 and 176 of the 204
workload frames of ports 0 and 1), and all twelve pass without it. Coverage,
mutants, the probe build and the four-state simulator were not run again on
that RTL.

Not run
=======

Gate-level runs, since no netlist of the top of revision 2 had been built.
Mutant draws with other seeds. The slice-port checks in CI, since the probe
build has no make target yet. The ``mixed`` run with seed 2.

Second round: the revised section 5.1
=====================================

Sections 5.1 and 5.3 of the interface specification were revised after the
first round. ``mac_valid`` may now fall between two beats of any frame, the
workload's rate window is the steady state, the latency targets at the slice
ports hold while the port is not saturated, and a port sending a frame longer
than the buffer waits for its rows through a stall. The bench was changed to
match (commits c432190 and 4ea1278) and run on the RTL of commit 98703e1, in
which a due read keeps its cycle while its frame is complete and another
buffer of the port holds its slice.

Runs made
---------

The sign-off command ran the bench, coverage and mutants on the working tree
at commit 4ea1278::

   signoff run signoff/frag_top.toml --only lock,design,bench,coverage,mutants --out build/tb2/function -j 3

The probe build ran the twelve runs in Verilator 5.046 and in the four-state
simulator (``make top-probe``), and the sign-off build ran them in the
four-state simulator too. ``reset_min`` also ran there from two random
two-state starts of ``frag_top``. Private copies of the bench with one limit
changed were run in the probe build of the four-state simulator, and two
private copies of the RTL in its sign-off build.

Changes to the bench
--------------------

- The gap rule is gone. The bench counts the cycles in which ``mac_valid``
  falls inside a frame and the frames that hold them, and prints both.
- The workload run offers every slice its packets in turn without a break
  and takes the rate over a window of 21,000 cycles that opens 4,000 cycles
  after the traffic starts. It fails below 400 Gb/s, below 20,000 cycles, or
  if a slice offers no word at an edge of the window. The sign-off bench does
  not see the slice ports, so the probe build checks that every buffer of
  each port has held its slice before the window opens. The window's first
  cycle and length are printed as ``mac_window_start`` and
  ``mac_window_cycles``.
- ``out_ready`` is judged in every cycle in which it is low, not only when it
  falls. The slice's last word must have completed a row, two complete rows
  must be held, and the buffer must be full (66 rows or 17 frames counted) or
  a read must keep its cycle. A read may keep its cycle only with a whole
  frame of the slice held and another slice of the port held at one of the
  three edges before, and a beat of the slice must then leave its port behind
  at most four beats of other slices. The first round allowed the fall one
  word early, from 65 rows or 15 frames.
- The jumbo run measures each slice's latencies twice, with its port
  otherwise idle and with two other slices of the port sending four cut
  packets each, and fails if more than two other slices send. A stall then
  stops an uncut 9,014-byte frame after each of words 250 to 266, one slice
  of each port at a time, and every frame must leave whole.
- In the alert run the long frames are stalled while every other slice of
  the port holds a whole 600-byte frame. The port must stay inside its long
  frame until the stall ends and fall quiet within 80 cycles of its start.
- ``+jumbo_limit`` and ``+first_word_limit`` change the latency limits, for
  the failing case of ``make top-probe-selftest``.

Results
-------

All twelve runs pass in both builds and both simulators, with the same
figures, which the table below sets against the first round.

==========================  =============================  ==============================
Figure                      First round (9d2b811)          This round (98703e1)
==========================  =============================  ==============================
``mac_gbps``                403.4, over 5,051 cycles       448.9, over 21,000 cycles
``mac1_gbps``               402.5, over 5,051 cycles       447.8, over 21,000 cycles
Every buffer held           not checked                    by cycles 1,355 and 1,458
``mac_long_gbps``           252.0, 252.0                   252.0, 252.0
``top_first_word_cycles``   9                              9, also with two other slices
                                                           of the port sending
``top_jumbo_cycles``        587                            587, also with two other
                                                           slices of the port sending
Runs passing                1 of 12 (gap rule)             12 of 12
Workload frames with gap    193 of 204, 194 of 204         840 of 1,048, 903 of 1,030
Simulation, sign-off        3.4 s                          4.4 s
==========================  =============================  ==============================

Some lines of the workload run in the probe build::

   MAC port 0: 1048 frames, window from cycle 4015 to 25014 (21000 cycles), 0 cycles without a word offered
   MAC port 0: every buffer had held its slice by cycle 1355, 2660 cycles before the window
   MAC port 1: every buffer had held its slice by cycle 1458, 2557 cycles before the window
   FIGURE mac_gbps 448.9
   FIGURE mac1_gbps 447.8
   slice ports: out_ready low in 22037 cycles with 66 rows or more held, 0 with 17 frames or more
   slice ports: out_ready low in 14337 cycles for a read that kept its cycle, other slice held up to 1 edges before

The ports stayed inside their long frames (beat 75 of 94) through stalls of
150 and 187 cycles and fell quiet 98 and 135 cycles before the stalls ended,
and every stall of the sweep stopped its frame after the word aimed at. The
verification document (section 2.6) lists the gaps of every run and the
private copies in which each new check failed.

Mutants
-------

The default draw caught 28 of 30 mutants over all modules and 20 of 20 in
control logic, and 3 more were proved to change no output. Coverage reached
99.8% of lines (1,111 of 1,113) and 99.4% of branches (466 of 469). The two
survivors are those of the first round, and neither got a test.

======  ===============================================================================
Mutant  Why no run shows it
======  ===============================================================================
4       Bit 7 of the increment of one byte of slice 4's ``SLICE_FRAGMENTS`` inverted.
        A private copy of the RTL with bit 7 of the third byte's increment inverted
        failed the ``counters`` run (``ALERT_COUNT``, ``SLICE_PACKETS`` and
        ``SLICE_DROPS`` read 0x00810004 for 0x00010004), and one with the fourth
        byte's passed it, so the survivor is the fourth byte. It needs 2^24 frames of
        one slice, about 67 million cycles, against 394,000 for the ``counters`` run
10      The reset value of a slice's stall flag stuck at 0, the value that its reset
        writes anyway, so no input can show it. The command's proof did not mark it
        equivalent
======  ===============================================================================

Questions on the specification
------------------------------

- Section 5.1 opens the rate window once every buffer of the port has held
  its slice, which is seen only inside the top. The bench opens it at a fixed
  cycle and checks the condition in the probe build, which CI now runs.
- Section 5.1 does not say how soon a buffer that holds its slice lets the
  reads of the other buffers keep their cycles. The bench allows three edges,
  from the design specification's registered flags, and saw one.
- "16 frames" leaves open whether the staging register may then hold the last
  row of a 17th frame. The bench follows the design specification (section
  3.2), which says that it does.
- "Sending" in the latency condition is not defined. The bench counts a slice
  as sending from the cycle in which a packet is queued for it until its last
  frame has left its MAC port.

No disagreement between the RTL and the specification was found in this
round.

Not run
-------

Gate-level runs, mutant draws with other seeds, and a workload run started
with the slices out of phase. The UDP checksum of zero at the top, which
would reach the two slice lines that coverage misses, was not added to the
cases.
