.. ----------------------------------------------------------------------
.. verification.rst
.. Testbenches, reference model and their runs
.. ----------------------------------------------------------------------

================================
mollendo-frag verification
================================

1 Slice testbench
=================

``tb/frag_slice_tb.sv`` checks one ``frag_slice`` against the interface
specification (sections 1, 2.1, 3 and 4). It was written from the
specification alone, without the slice RTL. The expected frames come from the
reference model, and the bench itself plays the encapsulation stage, the MAC
side, the identifier allocator, the alert register and the configuration
register. It reads its cases with ``$readmemh`` and writes no file, so it runs
unchanged in Verilator and in the four-state simulator.

1.1 Reference model and cases
-----------------------------

``model/frag_model.py`` takes one frame, its descriptor and an identifier and
returns the frames that leave the slice, or the drop and its cause, following
sections 3.2 to 3.5. It is plain Python 3.11 with the standard library only.
``python3 model/test_frag_model.py`` checks it against values computed another
way: the textbook IPv4 header checksum (0xB861), the ones' complement sum of
the example in RFC 1071 (0xDDF2), TCP and UDP checksums summed modulo 0xFFFF
over all four inner and outer IP versions, the 9,000-byte packet at an MTU of
1,500 (six frames of 1,514 bytes and one of 134, 579 words), the IPv6 fragment
header, and each cause of drop.

``python3 model/gen_slice_cases.py`` writes the cases into
``tests/cases/slice/`` from a fixed seed, so it rewrites the same files. Each
case set has three files: ``NAME.pkt.hex`` with one 256-bit record per packet
(descriptor, position and count of its input and expected output words, kind,
drop cause, identifier to grant and the figure it counts towards),
``NAME.in.hex`` and ``NAME.out.hex`` with one word per line (last flag, byte
count and 128 data bits). The generator asserts that each malformed packet
fails exactly the table row it was built for. The sets are listed below.

=============  =======  =============================================================
Set            Packets  Content
=============  =======  =============================================================
``workload``   42       30 uncut IPv4 packets of up to 1,514 bytes, then 12 cut packets
                        of 1,900 to 3,000 bytes at MTUs of 576 to 700
``directed``   45       every last-word byte count, link headers of 0 to 32 bytes,
                        IPv4 options, inner IPv6, tunnel headers that put the inner
                        L4 header as far as byte 254, a UDP checksum of 0,
                        packets at, one byte over and far over the MTU, the reserved
                        flag, don't-fragment on an uncut packet, IPv6 with an extension
                        header
``jumbo``      2        the 9,000-byte IPv4 packet behind a 14-byte header at an MTU of
                        1,500, then the same size in IPv6
``malformed``  73       every row of the table in section 3.2 (several ways for most
                        rows, rows 8 and 9 also with the inner header past byte 190, and
                        the valid boundary of row 9), don't-fragment on a packet that
                        needs a cut, frames of
                        1,024 words, 1,024 words and a byte, and longer, each followed
                        by a good packet
``ipv6``       14       IPv6 outer headers with MTUs of 1,280 to 9,216, extension
                        headers and both inner versions
``mixed``      70       random packets of both versions, with random MTUs, link header
                        lengths, IPv4 options and tunnel headers, and some drops
``cut``        24       back-to-back cut packets of both versions
=============  =======  =============================================================

The total is about 1.6 MB.

1.2 Checks
----------

The bench samples the outputs at the falling edge of ``clk`` and changes its
inputs a quarter period after the rising edge. It checks the rules below in
every cycle. Cycle numbers count rising edges, so a value driven in cycle c is
seen by the slice's input registers at the end of cycle c.

=============================  ===================================================================
Item                           Rule checked
=============================  ===================================================================
Output words                   Every transferred word equals the model's, all 128 bits (bytes past
                               the end are zero), ``out_last`` on every word and ``out_bytes`` on the
                               last word. Frames leave in packet order and dropped packets leave
                               nothing. ``out_valid`` with no frame expected fails.
Valid rule                     A word offered and not taken is offered again unchanged in the next
                               cycle, unless the stall has cleared ``out_valid``.
Stall                          ``out_valid`` is low in every cycle c with ``stall`` high in cycle
                               c-2. A word held over a stall is offered again, unchanged, no later
                               than the third cycle after ``stall`` falls. Input is accepted during a
                               stall while the ring has room.
Reset                          ``in_ready``, ``out_valid``, ``id_req`` and ``sts_*`` are low in every
                               cycle after a cycle with ``rst_n`` low. These outputs are never
                               unknown after reset.
Identifier                     ``id_req`` and ``id_dest`` hold until the grant, ``id_dest`` is the
                               packet's ``dest``, requests come in packet order, at most two packets
                               hold identifiers (a packet with at most 4 output words left no longer
                               counts), a grant with ``id_req`` low is ignored, and the first
                               fragment is offered only after its grant. In the directed run the
                               request comes within 12 cycles of the word that holds the outer length
                               and flags.
Enable                         No first word is accepted, and ``in_ready`` is low between packets,
                               while ``cfg_enable`` was low two cycles earlier. A started packet is
                               accepted through its last word and the ring is emptied.
``sts_packet``                 One pulse for each packet whose last word is accepted, within 32
                               cycles.
``sts_fragment``               One pulse for each ``out_last`` transfer, in its cycle or the next.
``sts_drop``, ``sts_cause``    One pulse for each dropped packet, in packet order, with its cause,
                               after its first word and within 16 cycles of its last word.
=============================  ===================================================================

The bench drives the inputs that the specification says are ignored with
random values: ``in_desc`` on words other than the first, ``in_bytes`` on
words other than the last, the bytes past the end of the last word, and every
input word while ``in_valid`` is low. It grants each identifier 1 to 60 cycles
after the request, as the run sets, and never in two cycles in a row.

1.3 Runs
--------

The runs are listed below with their plusargs. The sign-off command adds
``+period_ns=0.941``, which sets the clock. Each run starts with ``rst_n`` low
for 10 cycles and ends with ``BENCH PASS`` when all its packets have left and
60 further cycles have passed without an unexpected output. A watchdog fails a
run that makes no transfer for 4,000 cycles or passes 120,000 cycles.

===========================  ===========  ===========================================================
Plusargs                     Set          Conditions, and what the run adds
===========================  ===========  ===========================================================
``+test=workload``           workload     Input always offered and ``out_ready`` always high. Prints
                                          ``FIGURE in_gbps`` over the uncut packets and
                                          ``FIGURE out_gbps`` over the cut ones. The activity for power
``+test=directed``           directed     Each packet starts when the slice is idle. Prints
                                          ``FIGURE first_word_cycles``, the worst first-word latency
                                          (section 4.2) over the cases, and checks request timing
``+test=jumbo``              jumbo        Prints ``FIGURE jumbo_cycles``, from the last input word to
                                          the last output word of the IPv4 packet
``+test=malformed``          malformed    Drops with their causes, ``out_ready`` high 90% of cycles
``+test=ipv6``               ipv6         Input gaps 10%, ``out_ready`` 80%
``+test=random +seed=1``     mixed        Input gaps 30%, ``out_ready`` 50%, grants after 1 to 12
                                          cycles
``+test=random +seed=2``     mixed        Input gaps 5%, ``out_ready`` 85%
``+test=random +seed=3``     mixed        Input gaps 50%, ``out_ready`` 25%
``+test=stall``              mixed        A stall of 240 cycles while the first packets arrive, then
                                          random stalls of 1 to 24 cycles during packets and during
                                          backpressure (``out_ready`` 70%)
``+test=reset``              mixed        Up to ten resets in mid-traffic, of 8 to 14 cycles, each
                                          followed by a first word offered in the first cycle after
                                          reset. They start in turn at a random cycle, in the cycle a
                                          last input word is accepted, in the cycle of an ``out_last``
                                          transfer, 1 to 8 cycles after a last input word, and while
                                          an identifier request waits
``+test=grant``              cut          Grants after 1 to 60 cycles, and stray grants while
                                          ``id_req`` is low
``+test=enable``             mixed        ``cfg_enable`` low for 30 to 60 cycles between packets and for
                                          700 cycles inside a packet
===========================  ===========  ===========================================================

The bench files are ``tb/frag_slice_tb.sv`` and the data files
``tests/cases/slice/*.hex``.

1.4 Readings of the specification
---------------------------------

The bench takes the following readings where the specification leaves room.

- ``sts_fragment`` is taken in the cycle of the ``out_last`` transfer or in
  the next one, because an output driven from a register can only follow the
  transfer.
- A dropped packet may or may not request an identifier. Its identifier is
  then unused. The generator gives a dropped packet a destination that differs
  from that of the next cut packet, so the bench can tell the two requests
  apart.
- The slice can react to ``stall`` and ``cfg_enable`` only through its input
  registers, so the rules are applied two cycles after the input changes.
  "Until stall has been low for two edges" is read as two low samples in the
  stall register, so the held word may return in the second or the third
  cycle after ``stall`` falls, and must have returned by the third.
- ``sts_drop`` may come before the last word (a frame that grows past 1,024
  words), but pulses come in packet order.
- A frame shorter than ``o + hlen`` fails row 6 even when its length field
  matches (an IPv4 total length below the header length).

1.5 Results
-----------

All twelve runs pass on the slice RTL as first committed with its
registered reset fan-out. The runs were made in Verilator
(``verilator --binary --timing``, with the files of the sign-off
configuration), in the four-state simulator, and in the four-state simulator
from a random start state of ``frag_slice`` for the workload, second random
and reset runs. The figures below come from the sign-off command's bench
check, whose Verilator build gives the same figures as the four-state
simulator.

==========================  ============  ==============  ==========================
Figure                      Run           Value           Limit
==========================  ============  ==============  ==========================
``in_gbps``                 workload      136.000         at least 136.0
``out_gbps``                workload      136.000         at least 136.0
``first_word_cycles``       directed      9               at most 11
``jumbo_cycles``            jumbo         587             at most 590
==========================  ============  ==============  ==========================

The sign-off command's coverage and mutant checks on the same sources gave
the results below. All twelve runs together take 0.53 s of simulation.

==========================  ==============================  ==================
Check                       Result                          Bar
==========================  ==============================  ==================
Lines                       100% (664 of 664)               90%
Branches                    99.3% (301 of 303)              90%
Mutants, all modules        26 of 30 caught                 26 of 30
Mutants, control logic      18 of 20 caught                 14 of 20
==========================  ==============================  ==================

The four surviving mutants of the first group lie in the ring's read start,
the planner's calculation states, the ingress reset of its first-word flag
and one bit of the aligner's previous-word register. A plain Verilator build
that takes the clock-gate model from ``tb/cells`` gives first-word and jumbo
figures one cycle lower (8 and 586) than the four-state simulator and the
sign-off build, and a different cycle-by-cycle history in the enable run. The
same build with the model's latch written as a nonblocking assignment agrees
with the four-state simulator, so the difference is an ordering effect at the
gated clocks of that build, not a behaviour of the RTL. Gate-level runs were
not made, because no netlist had been built when these results were taken.
