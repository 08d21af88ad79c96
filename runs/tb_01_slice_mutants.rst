.. ----------------------------------------------------------------------
.. tb_01_slice_mutants.rst
.. Surviving mutants of the slice testbench and their tests
.. ----------------------------------------------------------------------

=============================================
tb_01: surviving mutants of the slice bench
=============================================

The slice testbench was run through the sign-off command's function checks
on the RTL of commit 50aaa7f::

   signoff run signoff/frag_slice.toml --only lock,design,bench,coverage,mutants -j 2
   signoff run ... --seed 2        (and --seed 3)

The default draw passed with 26 of 30 mutants caught over all modules (bar
26) and 18 of 20 in control logic (bar 14). The second draw failed the first
bar with 25 of 30. Each survivor was then traced to the port behaviour of
the interface specification that it changes. The mutated netlists of the
three draws were rebuilt with the bench of each step and every mutant was
rerun with the sign-off command's plusargs and start state, so that each
draw could be judged before and after without waiting for a whole sign-off
run.

Causes and fixes
================

Five survivors change something that the specification fixes, and each now
has a test.

- The ingress flag that marks the next word as a first word, reset to 0
  (draw 1), lets ``in_ready`` rise in the first cycle after reset while
  ``cfg_enable`` is low (sections 4.5 and 4.8). No run held ``cfg_enable``
  low across a reset. The reset run now does so for two kinds of reset::

     BENCH FAIL cycle 3201: in_ready high between packets with cfg_enable low

- The record credit of the ingress counted one record too few, and one
  checksum-ready entry of the record array was cleared by the push of a
  packet 16 records later (draw 2). Both need more than 16 packets held in
  the slice, which no set reached, because its packets filled the ring
  first. The mixed set now opens with 40 short TCP and UDP packets, so the
  240-cycle stall of the stall run fills all 32 records. The first mutant
  then sends a wrong inner checksum, the second stops the slice.
- A dropped packet loaded as if it were sent (draw 3) shows only when the
  drop has no inner checksum and finds the planner idle. Such drops came
  only behind another packet. The malformed set now opens with one.
- The checksum unit's valid stuck at 1 (draw 3) gives the first packet after
  a reset the checksum of the last packet before it when both have record 0.
  The reset run now starts with a reset at a last input word, then resets at
  the first frame after it while holding the input back, and the next
  packet, one of the short TCP and UDP packets, got a wrong checksum::

     BENCH FAIL cycle 124: packet 11 frame 0 word 4: ... frame bytes differing: 70 71

The bench also now fails on the rates and latencies of sections 4.1 and 4.2
instead of only printing them (a cycle without an input word among the
back-to-back uncut packets of the workload, a gap among its cut packets, a
first word over 11 cycles, the jumbo packet over 590 cycles), and checks
``sts_cause`` low in reset. The rate checks are the first to fail for 17
mutants of the three draws that other runs also catch, and the latency checks were seen failing
with their limits lowered to 8 and 586 cycles. They catch no further mutant
of the three draws, but CI's bench check, which judges no figure, now sees
a slower slice.

Survivors left
==============

The survivors below change nothing that the specification fixes. They are
listed with the reason, so that a later draw is not chased again.

===========  ==================================================================================
Mutant       Why no port shows it
===========  ==================================================================================
1/14         The ring reader could take a record before its first word is written. The record
             comes two cycles after the last word, and the writer lags only behind a full ring,
             so the case arises at most after a frame that is too long, where the read would
             still follow the write. A probe in a private copy of the RTL saw it in no run
1/20, 2/109  Planner's word count, word pops or first-word index of the next fragment
3/107, 1/107 recomputed in every cycle instead of one calculation state. Their inputs hold from
             the calculation until the fragment boundary that uses them, so the value used is
             the same
1/29         One bit of the aligner's previous-word register. That register reaches the output
             only in a held word with a 8-byte shift and a header boundary below byte 8, and
             such a word never occurs (a shifted held word always has its boundary at byte 10 or
             more). A probe saw no such word in any run, so the whole register is unobservable
1/101        Planner's next-fragment flag set by reset. Every cut packet clears it when it is
             loaded, and nothing reads it before
2/9          Bank 3 written at every read. The written row has just been read and is not read
             again before the writer returns to it, and the memory model returns the old word
2/20         First-fragment word count rounded with 14 in place of 15. The fragment length is
             always even, so the count is the same
2/25, 3/27   Checksum-ready flags: one also set by the checksum of the packet four records
             earlier, which comes either before the record's own push sets the flag afresh or
             after its own checksum has set it, and one cleared at every push, which only makes
             a packet without inner checksum wait for the checksum unit's pulse, with no change
             in the figures (9 and 587 cycles)
2/90, 3/101  ``sts_cause`` loaded in every cycle, or cleared one cycle later in reset. It changes
             only while ``sts_drop`` is low, where the specification leaves it free
2/105        Planner takes a checksum only from the record, one cycle after it is made. The
             first word is one cycle later (10 and 588 cycles), within the limits of 11 and 590
3/99         Cut bit of the packet record never written. The planner uses it only together
             with the record's identifier bit, which implies it, so from the all-ones start of
             the mutant runs it changes nothing
===========  ==================================================================================

Results
=======

The table below gives the mutants caught in each draw, with the bench of
commit 50aaa7f and with that of commit ed96421. All figures are the sign-off
command's own, except draw 3 before the change, which comes from the rerun
of its mutated netlist with the old bench. The command's own run of that
draw gave the same figures but overlapped the first changes of the bench.
The reruns agreed with the command on every mutant of the other five.

=====  ===================  ===================  =============================
Draw   All, before / after  Control, before /    Survivors after
                            after
=====  ===================  ===================  =============================
1      26 / 27 of 30        18 / 18 of 20        14, 20, 29, 101, 107
2      25 / 27 of 30        17 / 17 of 20        9, 20, 25, 90, 105, 109
3      28 / 29 of 30        16 / 17 of 20        27, 99, 101, 107
=====  ===================  ===================  =============================

The twelve runs still pass in Verilator and in the four-state simulator,
and take 0.51 s of simulation in the sign-off command's bench check. The
figures are unchanged: ``in_gbps`` 136.000, ``out_gbps`` 136.000,
``first_word_cycles`` 9 and ``jumbo_cycles`` 587. Coverage stays at 100% of
lines and 99.3% of branches.

Two findings concern the RTL rather than the bench, and neither breaks the
specification. The aligner's previous-word register (128 flip-flops and
their multiplexer) never reaches an output, and the cut bit of the packet
record (32 flip-flops and the ingress register that feeds them) duplicates
the identifier bit. Both are logic that serves no function. The RTL was not
changed.

Not run: gate-level simulation, and draws beyond the three seeds.
