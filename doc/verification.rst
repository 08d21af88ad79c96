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
``malformed``  75       a drop with no inner checksum as the first packet, every row of
                        the table in section 3.2 (several ways for most rows, rows 8 and
                        9 also with the inner header past byte 190, and the valid
                        boundary of row 9), don't-fragment on a packet that needs a cut,
                        frames of 1,024 words, 1,024 words and a byte, and longer, each
                        followed by a good packet, the shortest valid frame (two words)
                        after the frame of 1,024 words and a byte
``ipv6``       14       IPv6 outer headers with MTUs of 1,280 to 9,216, extension
                        headers and both inner versions
``mixed``      110      40 short TCP and UDP packets (4 to 6 words), then 70 random
                        packets of both versions, with random MTUs, link header lengths,
                        IPv4 options and tunnel headers, and some drops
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
Reset                          ``in_ready``, ``out_valid``, ``id_req`` and ``sts_*`` (``sts_cause``
                               included) are low in every cycle after a cycle with ``rst_n`` low.
                               These outputs are never unknown after reset.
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
Rates (workload run)           From the first to the last word of the uncut packets, a word is
                               accepted in every cycle, and from the first to the last output
                               word of the cut packets, a word is sent in every cycle (section
                               4.1).
Latency                        In the directed run, every first word is offered within 11 cycles
                               of the packet's last input word. In the jumbo run, the last word
                               of the IPv4 packet is accepted within 590 cycles of its last input
                               word (section 4.2).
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
``+test=workload``           workload     Input always offered and ``out_ready`` always high. Checks
                                          the rates, prints ``FIGURE in_gbps`` over the uncut packets
                                          and ``FIGURE out_gbps`` over the cut ones. The activity for
                                          power
``+test=directed``           directed     Each packet starts when the slice is idle. Checks the
                                          latency of each case and prints ``FIGURE first_word_cycles``,
                                          the worst first-word latency (section 4.2), and checks
                                          request timing
``+test=jumbo``              jumbo        Checks and prints ``FIGURE jumbo_cycles``, from the last
                                          input word to the last output word of the IPv4 packet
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
                                          reset, the first at cycle 60 to 200. They start in turn in
                                          the cycle a last input word is accepted, in the cycle of the
                                          first ``out_last`` transfer after that reset (input waits
                                          for it, so the slice restarts right after one packet), 1 to
                                          8 cycles after a last input word, while an identifier request
                                          waits, and at a random cycle. In the third and fourth kinds
                                          ``cfg_enable`` is low from the start of the reset until 4 to
                                          30 cycles after it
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
- With ``cfg_enable`` low through the end of a reset, ``in_ready`` stays low
  after it (sections 4.5 and 4.8 together).
- The input keeps the ring supplied (section 4.1) in the workload run,
  because each of its cut packets has more output words than the next one
  has input words, so a cycle without an output word among them fails.

1.5 Results
-----------

All twelve runs pass on the slice RTL of commit 50aaa7f with the bench of
commit ed96421, in the sign-off command's Verilator build and in the
four-state simulator. With the bench as first committed they also passed in
the four-state simulator from a random start state of ``frag_slice`` for the
workload, second random and reset runs; those were not repeated. The figures
below come from the sign-off command's bench check, whose Verilator build
gives the same figures as the four-state simulator.

==========================  ============  ==============  ==========================
Figure                      Run           Value           Limit
==========================  ============  ==============  ==========================
``in_gbps``                 workload      136.000         at least 136.0
``out_gbps``                workload      136.000         at least 136.0
``first_word_cycles``       directed      9               at most 11
``jumbo_cycles``            jumbo         587             at most 590
==========================  ============  ==============  ==========================

The sign-off command's coverage and mutant checks on the same sources gave
the results below, for its default draw of mutants. All twelve runs together
take 0.51 s of simulation.

==========================  ==============================  ==================
Check                       Result                          Bar
==========================  ==============================  ==================
Lines                       100% (664 of 664)               90%
Branches                    99.3% (301 of 303)              90%
Mutants, all modules        27 of 30 caught                 26 of 30
Mutants, control logic      18 of 20 caught                 14 of 20
==========================  ==============================  ==================

The draws of seeds 2 and 3 catch 27 and 29 of 30 over all modules and 17
and 17 of 20 in control logic. Before the tests of run tb_01 the three draws
caught 26, 25 and 28 of 30 and 18, 17 and 16 of 20. The mutants that still
survive change nothing that the specification fixes: a value recomputed in
cycles in which it is not used, a timing change within the limits of
section 4.2, ``sts_cause`` changing while ``sts_drop`` is low, or logic that
never reaches an output. Run tb_01 gives the reason for each. With an earlier version
of the RTL, a plain Verilator build that took the clock-gate model from
``tb/cells`` gave first-word and jumbo figures one cycle lower (8 and 586)
than the four-state simulator and the sign-off build, and a different
cycle-by-cycle history in the enable run. The same build with the model's
latch written as a nonblocking assignment agreed with the four-state
simulator, so the difference was an ordering effect at the gated clocks of
that build. The current RTL gives the same figures in all three builds.
Gate-level runs were not made, because no netlist had been built when these
results were taken.

2 Top testbench
===============

``tb/frag_top_tb.sv`` checks ``frag_top`` at its own ports against the
interface specification (sections 1, 2.2, 3.5, 5, 6 and 7). It was written
from the specification alone, without the RTL. The bench plays the eight
encapsulation stages, the two MACs and the AXI4-Lite master, and drives the
sensor through the variables of ``droop_temp_sensor_pkg``. The design stands
once, as ``dut``, with ``SLICES`` at its default of 8. The bench reads its
cases with ``$readmemh``, writes no file and uses no DPI, so it runs unchanged
in Verilator and in the four-state simulator.

2.1 Cases
---------

``python3 model/gen_top_cases.py`` builds the packets, runs each one through
the reference model and writes four tables per set into ``tests/cases/top/``:
``SET_packets.hex`` (one 256-bit record per packet, with its slice,
descriptor, input words, kind, drop cause and expected frames),
``SET_words.hex`` (input words), ``SET_frames.hex`` and ``SET_expect.hex``
(expected frames and their words). Its seeds are fixed, so it rewrites the
same files. Bytes 6 to 11 of every link header carry the set, the packet
number and the slice, so the bench can tell which slice sent a frame on a MAC
port. Cut packets are modelled with identifier 0, and the bench checks the
identifier fields itself. The sets are listed below.

============  =======  ==============================================================
Set           Packets  Content
============  =======  ==============================================================
``workload``  48       Six uncut 1,514-byte IPv4 frames with UDP inside for each slice
``merge``     128      16 uncut frames of 90 to 640 bytes for each slice, both outer
                       versions, link headers of 14 to 22 bytes, every frame length
                       modulo 64 on each port, garbage past the end of the last word
``ids``       48       Cut packets to destination 9, six shapes for each slice (IPv4
                       behind 14, 18 and 32-byte link headers, with and without
                       options, and IPv6), MTUs of 576 to 2,000, 2 to 5 fragments each
``idwrite``   128      16 rounds of one small cut packet per slice to destination 17,
                       of one shape for all slices in a round
``regs``      143      For each slice good, cut and don't-fragment packets, every row
                       of the malformed table and a frame longer than 1,024 words, in
                       numbers that differ from slice to slice, then a good and a
                       malformed packet of 4 words
``alert``     16       One 6,014-byte and one 600-byte frame for each slice
``reset``     64       Uncut packets of 64 to 700 bytes and cut packets of both
                       versions to destinations 0 to 3
============  =======  ==============================================================

2.2 Checks
----------

The bench samples the outputs at the rising edge of ``clk``. Its stream
drivers and MAC ready change at that edge through nonblocking assignments, and
its AXI master, resets and sensor settings change a fifth of a period after
it. Edges are numbered from 1. A reset input that changes after edge n acts
from edge n + 3 on (section 1.2). The rules below are checked in every cycle.

=====================  =====================================================================
Item                   Rule checked
=====================  =====================================================================
MAC frames             Every transferred beat equals the model's frame. Bytes past the end
                       are zero, ``mac_keep`` covers exactly the valid bytes and
                       ``mac_last`` is on the last beat only. Frames of one slice leave in
                       packet order, and a frame with nothing due fails.
Cut frames             The identification bytes are taken from the frame. Every fragment
                       of a packet carries the same identifier, and the IPv4 header
                       checksum sums to 0xFFFF.
Identifiers            Per destination, each value is given once and the values are
                       consecutive from the counter's start, or from a written value on.
                       One slice's identifiers for one destination rise in packet order.
                       Where all slices ask at once, the grants go round the slices from
                       the one after the last slice granted. ``ID_COUNTER`` is read back
                       after the traffic. At the end of the reset and mixed runs, the
                       identifiers of each traffic destination since the last core reset
                       run from 0.
Valid rule             A beat offered and not taken is offered again unchanged.
Merge order            When a port starts a frame, no slice lies between the last sender
                       and the chosen slice in round-robin order whose next frame was ready
                       (below).
Rate                   In the workload run, beats of one frame are at most 4 cycles apart.
``axi_phase``          High at every edge at which the core reset acts, low at the second
                       edge after it ends, and alternating otherwise.
AXI4-Lite              Outputs change only at edges with ``axi_phase`` high. Responses are
                       OKAY. ``bvalid`` and ``rvalid`` come only for a transfer taken and
                       not answered, and hold with their data until taken. The ready
                       outputs, ``bvalid`` and ``rvalid`` are low from the first edge after
                       a core reset starts to act (the second for an AXI reset alone)
                       through the last edge at which it acts.
Core reset             ``enc_ready`` and ``mac_valid`` are low while it acts. Packets in the
                       slices and a frame in progress are lost, and the counters restart.
Registers              Every read equals a register model kept by the bench: the reset
                       values, strobed writes, W1C fields, read-only fields, counts of the
                       bench's own packets, frames, drops and causes, and 0 at unlisted
                       addresses.
Enable                 ``enc_ready`` is low between packets from 8 cycles after the response
                       to a write that clears the slice's ``CONFIG`` bit, a started packet is
                       taken whole, and the enabled slices take their packets.
Alert                  No MAC beat from 12 cycles after the sensor's alert until it falls.
                       At each phase of the beat pattern, every slice and both ports show
                       the same delay from the alert to the first missing beat.
=====================  =====================================================================

A slice's next frame is taken as ready 16 cycles after its last word was
accepted or its previous frame ended at the MAC port, whichever is later, and
48 cycles after for the first fragment of a cut packet, which may wait for its
identifier. The merge-order rule applies to slices whose next frame was ready
at least 8 cycles before the last beat of the previous frame was first
offered.

2.3 Runs
--------

The runs are listed below with their plusargs. The sign-off command adds
``+period_ns=0.941``, which sets the clock. Each run starts with both resets
low for 12 cycles (8 in ``reset_min``) and ends with ``BENCH PASS`` when all
its frames have left. A run stops at the tenth mismatch, and a watchdog fails
it at 60,000 cycles.

===============================  ===========================================================
Plusargs                         Conditions, and what the run adds
===============================  ===========================================================
``+test=workload``               All slices loaded, MAC ready throughout. Prints
                                 ``FIGURE mac_gbps`` (port 0) and ``FIGURE mac1_gbps``. The
                                 activity for power
``+test=merge``                  Three frames per slice held behind a low MAC ready, then
                                 released (12 frames per port in round-robin order). Then MAC
                                 ready 70% and input gaps 30%, then both ports blocked until
                                 the slices stop taking input
``+test=ids``                    All slices cut packets to one destination, MAC ready 85%
``+test=idwrite``                16 rounds in which all slices start a cut packet to one
                                 destination at once and an AXI write to its counter lands one
                                 core cycle later each round, from before the first grant to
                                 after the last. The written values end in 0xFFC, so the grants
                                 carry into bit 12, and one is 0xFFFFFFFC, so they wrap
``+test=regs``                   Every address read after reset, written and read again, all
                                 16 strobe patterns, address and data in either order, a read
                                 and a write of one register at one edge, traffic with every
                                 drop cause, 260 of each 4-word packet per slice to carry the
                                 status counters past 255, W1C with strobes, the enable of
                                 alternate slices between packets, and of all slices inside a
                                 packet
``+test=alert``                  Four alerts in each of four rounds, with one slice streaming
                                 on each port, at every phase of the beat pattern; an idle
                                 slice takes input during the stall. ``STATUS``,
                                 ``ALERT_COUNT`` (past 255 with 260 short alerts), ``SENSOR``
                                 codes and the sensor enable. Prints ``FIGURE alert_mac_cycles``
``+test=reset_core``             Six core resets of 8 to 20 cycles in mid-traffic and during
                                 an AXI write and read, three of them while the sensor holds
                                 the slices stalled, each followed by an access and a first
                                 word in the first cycle after it ends
``+test=reset_axi``              Five AXI resets in mid-traffic with an address, data, a
                                 response or read data left in the slave, then an AXI reset
                                 wholly inside a core reset
``+test=reset_min``              Both resets at 8 cycles from time 0, then core, AXI and both
                                 resets of 8 cycles starting in each of 12 cycles of an AXI
                                 write and read, so at both phases of ``axi_clk``. Meant to run
                                 with ``+verilator+rand+reset+2 +verilator+seed+5`` for a random
                                 start state
``+test=mixed +seed=N``          Traffic, MAC ready 75%, input gaps 15%, and 40 random alerts,
                                 counter writes and register reads
===============================  ===========================================================

2.4 Figures
-----------

``mac_gbps`` is the rate of MAC port 0 while frames pass: the bytes of all its
frames x 8 x 1.0625 / the cycles from its first beat to its last beat,
inclusive, in Gb/s. ``alert_mac_cycles`` is the largest number of cycles from
the edge at which the sensor's ``alert`` changes to the first beat that a
MAC port then misses. It is the stall latency of section 5.3 plus the merge's
own delay, which the specification does not fix. The latency at each slice's
``out_valid`` is measured by the project's alert-latency script.

2.5 Readings of the specification
---------------------------------

The bench takes the following readings where the specification leaves room.

- "After the core reset ends, axi_clk rises at the second clk edge" counts
  from the edge on which the reset ends. That edge may or may not be an AXI
  edge, the next one is not, and the one after it is.
- The reset starts to act at the third edge after its input falls, and
  ``axi_clk`` passes every edge at which it acts, that first edge included.
- After a reset, a MAC port may take its first frame from any slice.
- A whole AXI write whose response an AXI reset cuts off may have landed, so
  the bench accepts the old or the new value.
- The delay from a ``CONFIG`` write to the slices is not specified, so the
  enable rule starts 8 cycles after the write's response.
- ``trim`` has no effect in the sensor model, so the bench cannot see it.
- The specification gives no limit on the number of packets a slice holds.
  With its output blocked, each slice of the RTL took 32 packets (674 to 830
  words) and then lowered ``enc_ready``.

2.6 Results
-----------

The runs were made in Verilator 5.046 (``--binary --timing``) with the RTL of
commit e4cf979. Together the eleven runs take under 1 s of simulation. The
results are listed below.

====================================================  ======  ======  =============================
Run                                                   Cycles  Result  Figures
====================================================  ======  ======  =============================
``+test=workload``                                    2,680   pass    ``mac_gbps`` 135.6,
                                                                      ``mac1_gbps`` 135.6
``+test=merge``                                       11,000  pass
``+test=ids``                                         4,580   pass
``+test=idwrite``                                     5,240   pass
``+test=regs``                                        32,358  pass
``+test=alert``                                       5,214   pass    ``alert_mac_cycles`` 10
``+test=reset_core``                                  3,209   pass
``+test=reset_axi``                                   3,012   pass
``+test=reset_min +verilator+rand+reset+2 ...``       5,014   pass
``+test=mixed +seed=1``                               10,030  pass
``+test=mixed +seed=2``                               9,744   pass
====================================================  ======  ======  =============================

A port carries 135.6 Gb/s with four slices loaded, one slice's rate, as
section 5.1 states. In the ``idwrite`` run the counter write fell between
grants of the same burst in seven rounds, with 1 to 7 grants before it, no
identifier was given twice, and the grants went round the slices in order.
From the alert to the first missing MAC beat took 7 to 10 cycles, depending
on the beat phase, equal on all eight slices. With its output blocked, each
slice took 32 packets (674 to 830 words) before ``enc_ready`` fell.

The same eleven runs pass in the four-state simulator, and ``reset_min`` also
passes there from two random two-state starts of ``frag_top``. The sign-off
command, run with ``--only bench,coverage,mutants`` on the same RTL, passed
all three checks. Coverage reached 99.8% of lines (958 of 960) and 99.3% of
branches (422 of 425). The benches caught 27 of the 30 mutants drawn over all
modules and 19 of the 20 in control logic, and 4 more were proved to change
no output. The survivors are the third or fourth byte of a status counter,
which only 65,536 events reach, two reset values that no output shows
(a slice's stall flag and its identifier destination), and one stuck
first-word flag of one slice.

The bench found one fault in the RTL, which commit 327a2cb fixed. When the
core reset started to act at an edge that was not an AXI edge, ``axi_clk`` did
not pass that edge, so the AXI registers took the reset one edge later.
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` or ``s_axi_rvalid`` were
then still high in the next cycle, which ended on an AXI edge at which the
core reset acted, and a transfer made there was accepted and lost (section
5.4). It showed in every core reset that started on the low phase of the
divider, six of the twelve in each kind of ``reset_min``, and at power-on in
the four-state simulator, where ``axi_phase`` was unknown at that edge.

Gate-level runs were not made, because no netlist of the top had been built
when these results were taken.
