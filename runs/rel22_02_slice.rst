.. ----------------------------------------------------------------------
.. rel22_02_slice.rst
.. Release 2.2's slice: layout and whole sign-off run
.. ----------------------------------------------------------------------

==============================================
rel22_02: release 2.2's slice and its sign-off
==============================================

Release 2.2's slice is release 1.0's slice RTL with check 10 of the
interface specification (section 3.2) in ``frag_ingress.sv``: a packet
whose inner checksum field lies in its outer IP header is malformed. The
check joins the early checks, so such a packet asks for no identifier,
and it applies to cut and uncut packets alike. The slice was laid out from
its own synthesis with release 1.0's scripts and settings
(``make frag_slice_2_2-views``), 6 threads, in about 6 minutes.

1 Sign-off
==========

The whole run with ``--record`` (``signoff run signoff/frag_slice_2_2.toml
-j 6 --record``) ended with::

   PASS  bench        15 of 15 items passed, 461 s
   PASS  coverage     3 of 3 items passed, 556 s
   PASS  gatesim      24 of 24 items passed, 864 s
   PASS  drc          3 of 3 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 944 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frag_slice_2_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures against release 1.0's slice (run slice_10) are listed in the
table below.

==================================  ==================  ==================
Figure                              Release 1.0         Release 2.2
==================================  ==================  ==================
Cells at synthesis                  17,931              17,970
Setup at SS, func                   +18.3 ps            +32.3 ps
Hold at FF                          +9.9 ps             +10.3 ps
Second timer with the adder's arcs  +12.3 / +9.9 ps     +30.4 / +10.3 ps
Static drop, VDD / VSS              0.31 / 0.26%        0.21 / 0.22%
Power, workload                     39.8 mW             40.0 mW
Die                                 18,681 um2          18,681 um2
Lines / branches                    100 / 99.3%         100 / 99.3%
Mutants, all / control              90.0 / 90.0%        93.3 / 90.0%
Rates, latency, 9,000-byte packet   136 / 136 Gb/s,     136 / 136 Gb/s,
                                    9, 587 cycles       9, 587 cycles
==================================  ==================  ==================

The four survivors of the draw (14, 22, 101 and 107: the ring's
``word_available`` stuck at 1 in ``issue_first``, the planner's word count
and first-word index taken outside their calculation states, and the
planner's ``next_ready`` set by reset) are of the kinds that run tb_01
traced to no port behaviour for release 1.0's draws.

2 Own checks
============

``make frag_slice_2_2-checks`` passed::

   flat_summary: func  SS setup worst     30.4 ps  total        0.0 ps  PASS
   flat_summary: func  FF hold  worst     10.3 ps  total        0.0 ps  PASS
   Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS: 20 chains, 6554 scan flops

The failing case of check 10 (``tests/cases/slice_2_2``) runs the bench's
``malformed`` run, which carries 186 packets with the field at every
position of the outer header and just outside it, on release 1.0's slice
RTL: it failed there with ``packet 75: frame 0 sent, but its UDP checksum
field (bytes 32 and 33) lies on the TTL and protocol of the outer IPv4
header (bytes 24 to 55); expected a drop with cause 0``, and passed on
release 2.2's.

3 Not run
=========

``signoff run --release`` was not run on this layout in this record.
