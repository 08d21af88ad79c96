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

Some targets of section 5 hold at the slices' ``out_`` ports inside the top,
which the sign-off bench does not reach. ``tb/frag_top_probe.sv`` binds a
module into the bench that copies each slice's ``out_valid``, ``out_ready``
and ``out_last`` into ``frag_top_probe_pkg`` in the middle of every cycle.
The probe build is the sign-off bench with that file added to its files. In
that build the bench also checks the slice ports (section 2.2), and it prints
``FIGURE top_first_word_cycles`` and ``FIGURE top_jumbo_cycles``. Without the
file, ``frag_top_probe_pkg::present`` stays low and those checks are left
out. The package file is one of the bench files, so both builds compile the
same bench.

2.1 Cases
---------

``python3 model/gen_top_cases.py`` builds the packets, runs each one through
the reference model and writes four tables per set into ``tests/cases/top/``:
``SET_packets.hex`` (one 256-bit record per packet, with its slice,
descriptor, input words, kind, drop cause and expected frames),
``SET_words.hex`` (input words), ``SET_frames.hex`` and ``SET_expect.hex``
(expected frames and their words). Its seeds are fixed, so it rewrites the
same files. Bytes 6 to 11 of every link header carry the set, the packet
number and the slice. Cut packets are modelled with identifier 0, and the
bench checks the identifier fields itself. The sets are listed below.

============  =======  ==============================================================
Set           Packets  Content
============  =======  ==============================================================
``workload``  24       Three IPv4 packets of 6,000 to 9,014 bytes for each slice, cut
                       at an MTU of 1,500 (fragments of at most 1,514 bytes), with no
                       inner checksum, TCP or UDP inside
``merge``     208      16 uncut frames of 90 to 640 bytes for each slice, both outer
                       versions, link headers of 14 to 22 bytes, every frame length
                       modulo 64 on each port, garbage past the end of the last word.
                       Then 10 short frames for each slice: the shortest a slice can
                       send (a 20-byte IPv4 header alone, two words), frames of one
                       row, and frames of 65 to 80 bytes, whose last row holds one word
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
``counters``  16       For each slice the 20-byte frame and a packet of one word,
                       which is malformed (shorter than its IPv4 header)
``jumbo``     16       For each slice the 9,000-byte IPv4 packet behind a 14-byte
                       header at an MTU of 1,500 (seven fragments, 579 words), and a
                       9,014-byte frame at an MTU of 9,216, which is not cut and is
                       longer than a frame buffer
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
MAC frames             Every transferred beat equals row k of the model's frame, all 512
                       bits. Bytes past the end are zero, ``mac_keep`` covers exactly the
                       valid bytes and ``mac_last`` is on the last beat only. A new frame
                       belongs to the slice of its port whose next frame its first beat
                       matches, and a frame with nothing due fails. Frames of one slice
                       leave in the order sent, and the order of frames of different
                       slices is not checked (section 5.1). Frames never interleave,
                       because every beat after the first must be the next row of the
                       same frame.
Beats inside a frame   Inside a frame of at most 64 rows, ``mac_valid`` does not fall
                       from its first beat to its last (section 5.1). The first such
                       frame of each port fails the run, and the others are counted and
                       printed at its end.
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
Rates                  In the workload run each port carries at least 400 Gb/s over the
                       window of section 5.1, and the window lasts at least 2,000 cycles.
                       In the jumbo run each port carries at least one slice's 136 Gb/s
                       of frames longer than a buffer.
``axi_phase``          High at every edge at which the core reset acts, low at the second
                       edge after it ends, and alternating otherwise.
AXI4-Lite              Outputs change only at edges with ``axi_phase`` high. Responses are
                       OKAY. ``bvalid`` and ``rvalid`` come only for a transfer taken and
                       not answered, and hold with their data until taken. The ready
                       outputs, ``bvalid`` and ``rvalid`` are low from the first edge after
                       a core reset starts to act (the second for an AXI reset alone)
                       through the last edge at which it acts.
Core reset             ``enc_ready`` and ``mac_valid`` are low while it acts. Packets in the
                       slices, frames in the buffers and a frame in progress are lost, and
                       the counters restart. Packets not yet started are taken back.
Registers              Every read equals a register model kept by the bench: the reset
                       values, strobed writes, W1C fields, read-only fields, counts of the
                       bench's own packets, frames, drops and causes, and 0 at unlisted
                       addresses.
Enable                 ``enc_ready`` is low between packets from 8 cycles after the response
                       to a write that clears the slice's ``CONFIG`` bit, a started packet is
                       taken whole, also with gaps in its input, and the enabled slices
                       take their packets.
Slice ports            Probe build only. Each slice's ``out_valid`` is low from the fourth
                       edge after the bench changes the sensor's alert to high (the third
                       after the sensor's output changes) until the third edge after it
                       changes it to low (sections 4.7 and 5.3). ``out_ready`` falls only
                       when the slice has handed over at least 65 rows, or 15 frames, more
                       than its MAC port has taken, counting a row or frame in progress.
                       A frame of at most 64 rows starts at the MAC port only after its
                       slice has handed over its last word. In the jumbo run the first
                       word of each packet is offered within 11 cycles of its last input
                       word, and its last fragment word is taken within 590 cycles
                       (sections 4.2 and 5.1).
=====================  =====================================================================

2.3 Runs
--------

The runs are listed below with their plusargs. The sign-off command adds
``+period_ns=0.941``, which sets the clock. Each run starts with both resets
low for 12 cycles (8 in ``reset_min``) and ends with ``BENCH PASS`` when all
its frames have left. A run stops at the tenth mismatch, and a watchdog fails
it at 60,000 cycles (700,000 in ``counters``).

===============================  ===========================================================
Plusargs                         Conditions, and what the run adds
===============================  ===========================================================
``+test=workload``               Every slice offered its three cut packets three times over,
                                 back to back, both MACs always ready. Prints ``FIGURE
                                 mac_gbps`` (port 0) and ``FIGURE mac1_gbps`` over a window
                                 of about 5,000 cycles. The activity for power
``+test=merge``                  Three frames per slice held behind a low MAC ready, then
                                 released (12 frames per port). The short frames eight times
                                 over, back to back, so that each buffer meets its limit of
                                 16 frames. Then MAC ready 70% and input gaps 30%. Then both
                                 ports blocked until the buffers hold their slices and the
                                 rings fill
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
                                 packet of 1,027 words with input gaps of 20%
``+test=alert``                  Two rounds in which both ports are blocked until the buffers
                                 are full of 600-byte frames, the alert rises and the ports
                                 are released (MAC ready 100%, then 60%) for 900 cycles of
                                 stall. Every slice must send at least its six whole frames,
                                 the ports must then be quiet for the last 300 cycles of the
                                 stall, and every slice must take input. Then two 6,014-byte
                                 frames, longer than a buffer, stalled in their middle.
                                 ``STATUS``, ``ALERT_COUNT`` (past 255 with 260 short
                                 alerts), ``SENSOR`` codes and the sensor enable
``+test=reset_core``             Six core resets of 8 to 20 cycles in mid-traffic and during
                                 an AXI write and read, four of them with both ports blocked
                                 for 200 to 300 cycles before, so that the buffers are full,
                                 and three while the sensor holds the slices stalled. Each
                                 round sends the other half of every slice's packets, and is
                                 followed by an access and a first word in the first cycle
                                 after the reset ends
``+test=reset_axi``              Five AXI resets in mid-traffic with an address, data, a
                                 response or read data left in the slave, two of them with the
                                 buffers full behind blocked ports, then an AXI reset wholly
                                 inside a core reset
``+test=reset_min``              Both resets at 8 cycles from time 0, then core, AXI and both
                                 resets of 8 cycles starting in each of 12 cycles of an AXI
                                 write and read, so at both phases of ``axi_clk``. Meant to run
                                 with ``+verilator+rand+reset+2 +verilator+seed+5`` for a random
                                 start state
``+test=mixed +seed=1``          Traffic, MAC ready 75%, input gaps 15%, and 40 random alerts,
                                 counter writes and register reads
``+test=counters``               65,540 one-word packets per slice while the sensor's alert
                                 rises 65,540 times, then 65,540 frames of 20 bytes per slice.
                                 Every status counter and ``ALERT_COUNT`` is read past 65,535
``+test=jumbo``                  The cut 9,000-byte packet into each slice, one slice of each
                                 port at a time, then three uncut 9,014-byte frames per slice
                                 on all slices, MAC ready 100%. Prints ``FIGURE
                                 mac_long_gbps`` and ``FIGURE mac1_long_gbps``, and in the
                                 probe build the slice-port latencies
===============================  ===========================================================

2.4 Figures
-----------

``mac_gbps`` and ``mac1_gbps`` are the rates of MAC ports 0 and 1 as section
5.1 counts them: the ``mac_keep`` bits x 8 of the beats that a port sends in
the window, x 1.0625 / the cycles of the window, in Gb/s. The window runs from
the first cycle by which a beat of every one of the eight slices has left on
its port to the earliest cycle in which any slice sent its last beat, both
included. ``mac_long_gbps`` and ``mac1_long_gbps`` are the same for the
9,014-byte frames of the jumbo run. ``top_first_word_cycles`` is the largest
number of cycles from the cycle in which the last word of a jumbo packet is
accepted at ``enc_`` to the cycle in which its first word is offered at its
slice's ``out_`` port, and ``top_jumbo_cycles`` the largest number to the
cycle in which its last fragment word is taken there. The latter two come
from the probe build only.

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
- The window of section 5.1 is taken at the MAC ports, which the sign-off
  bench sees, as one window for both ports. A slice has "sent a word" once a
  beat of its frames has left on its port, and is "still sending" until its
  last beat has left.
- All rows of a frame of at most 64 rows are in the SRAMs before it leaves,
  so by section 5.1 its beats follow each other with ``mac_valid`` high in
  every cycle, whether or not its slice is sending. A frame of more than 64
  rows may have gaps.
- "About 255 Gb/s" for frames longer than the buffer is read as an estimate.
  The bench requires at least one slice's rate, 136 Gb/s.
- The buffer is full (section 5.1) with 64 rows in the SRAMs and the staging
  and row registers occupied, or with 16 frames. The bench cannot tell the
  rows in the port's output stage from those in the SRAMs, so it counts both,
  and it allows the fall one word early, because ``out_ready`` comes from a
  register.
- The sensor model changes its ``alert`` output at the edge after the bench
  sets its variable, and that edge is the one from which section 5.3 counts.

2.6 Results
-----------

The runs were made in Verilator 5.046 with the RTL of commit 9d2b811 and the
bench of commit 6b6c305, through the sign-off command's bench check
(``--only design,bench``) and in the probe build. Together the twelve runs
take 3.4 s of simulation, most of it in the ``counters`` run. The results of
the sign-off build are listed below. The probe build gives the same results
and adds the two latency figures of the ``jumbo`` run.

====================================================  =======  ======  ==============================
Run                                                   Cycles   Result  Figures
====================================================  =======  ======  ==============================
``+test=workload``                                    6,954    fail    ``mac_gbps`` 403.4,
                                                                       ``mac1_gbps`` 402.5
``+test=merge``                                       7,874    fail
``+test=ids``                                         2,064    fail
``+test=idwrite``                                     3,486    fail
``+test=regs``                                        31,722   fail
``+test=alert``                                       6,784    fail
``+test=reset_core``                                  4,117    fail
``+test=reset_axi``                                   3,038    fail
``+test=reset_min +verilator+rand+reset+2 ...``       4,440    fail
``+test=mixed +seed=1``                               6,878    fail
``+test=counters``                                    393,842  pass
``+test=jumbo``                                       9,580    fail    ``mac_long_gbps`` 252.0,
                                                                       ``mac1_long_gbps`` 252.0,
                                                                       ``top_first_word_cycles`` 9,
                                                                       ``top_jumbo_cycles`` 587
====================================================  =======  ======  ==============================

Eleven runs fail on one rule alone, which the RTL does not meet: ``mac_valid``
falls for a cycle inside frames that fit the buffer (section 5.1). In the
workload run it did so in 193 of the 204 frames of port 0 and 194 of port 1,
mostly before beat 1, and in the jumbo run once in every 24-row fragment
that left while its slice was sending the next one, before beat 5. It also
fell inside frames whose slice was stalled and so not sending: before beat 5
of the 600-byte frames of the alert run, once their port was released during
the stall. No frame of one row can show it, so the counters run passes. The
first such frame of each port fails a run, and each run prints how many it
saw, from 10 frames per port in ``idwrite`` to 202 in ``mixed``. The
design specification (section 3.3) records the cause for a frame whose slice
is sending: a read that gives way to a write leaves the output stage one
beat short. It gives no cause for the gaps in frames whose slice is stalled.

With that one rule left out of a private copy of the bench, all twelve runs
pass in both builds, so each other check passes on this RTL. Each port
carries 403.4 and 402.5 Gb/s in the workload window of 5,051 cycles, above
the limit of 400. A jumbo packet's first word is offered 9 cycles after its
last input word and its last fragment word is taken after 587 cycles, at
every slice's port inside the top, within 11 and 590. Frames longer than the
buffer pass at 252.0 Gb/s on each port. With their ports blocked, the slices
took 43 to 48 packets (641 to 811 words) before ``enc_ready`` fell, and
each ``out_ready`` was low with 66 to 68 rows counted in its buffer and its
port's output stage. During the stalls of the alert run each slice sent 6 or
7 frames of 600 bytes, the ports then fell quiet, and every slice took 76
words.

The sign-off command's coverage and mutant checks need every run to pass,
so they were run on the same RTL with the copy of the bench that leaves out
the gap rule (``--only design,bench,coverage,mutants``, default draw). Both
passed. Coverage reached 99.8% of lines (1,086 of 1,088) and 99.4% of
branches (461 of 464). The points not reached lie in the slice: a UDP
checksum of zero, which no top set holds, one branch of the aligner and one
of the planner. The benches caught 28 of the 30 mutants drawn over all
modules and 20 of the 20 in control logic, and 4 more were proved to change
no output. The two survivors are bit 7 of the fourth byte of a status
counter, which only 2^24 events reach, and a reset value of a slice's stall
flag stuck at 0, the value that its reset writes anyway.

The survivors of revision 1 now have tests. The ``counters`` run carries
every status counter and ``ALERT_COUNT`` past 65,535, and a private copy of
the RTL with bit 7 of every counter's third byte inverted failed it. The
``regs`` run now disables the slices inside a packet whose input has gaps,
and a private copy with the ingress first-word flag stuck at 1 failed it
(slices stopped inside their packets). An earlier draw on the RTL of commit
138059a left one survivor in the merge: the choice of the next buffer could
take two buffers at once when the port is idle and three or four frames are
ready together. The ``merge`` run now makes frames ready together on an idle
port after a frame from each slice in turn, and private copies with that
fault at each of the three places where the next buffer is chosen each
failed a run.

The same twelve runs give the same results and figures in the four-state
simulator, in both builds. Eleven fail on the gap rule alone, and all twelve
pass with it left out. There ``reset_min`` also passes from two random
two-state starts of ``frag_top``.

The bench check was repeated on the RTL of commit 98703e1, in which a due
read keeps its cycle against its own slice's next row. The ports then carry
445.0 and 443.5 Gb/s in the workload run and 252.0 Gb/s of long frames. The
same eleven runs fail on the gap rule alone, and all twelve pass without it.
The other results above were not taken again on that RTL.

The bench of revision 1 found one fault in the RTL, which commit 327a2cb
fixed: when the core reset started to act at an edge that was not an AXI
edge, the AXI registers took the reset one edge late, and a transfer made in
the next cycle was accepted and lost (section 5.4).

Gate-level runs of this bench were not made, because no netlist of the top
of revision 2 had been built when these results were taken.
