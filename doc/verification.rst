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
The netlists of the slice are simulated by the sign-off command's gate-level
check and by the scan shift simulation, as section 2.8 describes.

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
same bench. ``make top-probe`` runs the twelve runs of the probe build in the
four-state simulator, and ``make top-probe-selftest`` sees its jumbo run fail
against a limit of 560 cycles (``+jumbo_limit=560``).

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
Beats inside a frame   ``mac_valid`` may fall between two beats of a frame (section 5.1).
                       The cycles in which it does and the frames that hold them are
                       counted for each port and printed at the end of the run.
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
                       steady-state window of section 5.1 (section 2.4). The window lasts
                       at least 20,000 cycles, and every slice offers a word in each of
                       its cycles. In the jumbo run each port carries at least one
                       slice's 136 Gb/s of frames longer than a buffer.
Stall in a long frame  A port whose frame longer than a buffer is stopped in its middle
                       by a stall stays inside that frame and sends no other until the
                       stall ends, although the other slices of the port hold whole
                       frames (section 5.3). It falls quiet within 80 cycles of the
                       stall's start.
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
                       changes it to low (sections 4.7 and 5.3). A frame of at most 64
                       rows starts at the MAC port only after its slice has handed over
                       its last word. In the jumbo run the first word of each packet is
                       offered within 11 cycles of its last input word, and its last
                       fragment word is taken within 590 cycles, with at most two other
                       slices of its port sending (sections 4.2 and 5.1). In the workload
                       run every buffer of a port has held its slice before the rate
                       window opens.
``out_ready``          Probe build only. After the first cycle that follows a reset,
                       ``out_ready`` is low only in a cycle in which the slice's last word
                       handed over completed a row and at least two complete rows are
                       held (row and staging registers), and then only with the buffer
                       full or for a read that keeps its cycle (section 5.1). Full means
                       66 rows or 17 frames handed over and not yet taken at the MAC port.
                       A read keeps its cycle only with a whole frame of the slice held and
                       another slice of the port held at one of the three edges before, and
                       a beat of the slice must then leave its port before more than four
                       beats of other slices do.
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
``+test=workload``               Every slice offered its three cut packets in turn without a
                                 break, both MACs always ready, for 4,000 cycles and then
                                 through a rate window of 21,000 cycles, after which the
                                 buffers drain. Prints ``FIGURE mac_gbps`` (port 0), ``FIGURE
                                 mac1_gbps``, and the window's first cycle and length
                                 (``mac_window_start``, ``mac_window_cycles``). The activity
                                 for power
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
                                 stall, and every slice must take input. Then two rounds in
                                 which one slice of each port sends a 6,014-byte frame,
                                 longer than a buffer, the port's other slices buffer a
                                 600-byte frame each behind it, and a stall of 150 or 187
                                 cycles stops the long frames in their middle.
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
                                 port at a time with the port otherwise idle, then again with
                                 two other slices of the port sending four such packets each,
                                 then three uncut 9,014-byte frames per slice on all slices,
                                 MAC ready 100%. Then 17 uncut frames, one slice of each port
                                 at a time, each stopped by a stall of 15 cycles after one of
                                 words 250 to 266, across the buffer's 64-row boundary. Prints
                                 ``FIGURE mac_long_gbps`` and ``FIGURE mac1_long_gbps``, and in
                                 the probe build the slice-port latencies
===============================  ===========================================================

2.4 Figures
-----------

``mac_gbps`` and ``mac1_gbps`` are the rates of MAC ports 0 and 1 as section
5.1 counts them: the ``mac_keep`` bits x 8 of the beats that a port sends in
the window, x 1.0625 / the cycles of the window, in Gb/s. The window opens
4,000 cycles after the first packet is offered and lasts 21,000 cycles, both
ends included, and every slice offers a word in each of its cycles. Section
5.1 opens it once every buffer of the port has held its slice, which only the
probe build can see, so the probe build checks that every buffer has done so
before the window opens. ``mac_window_start`` and ``mac_window_cycles`` are
the window's first cycle and length.

``mac_long_gbps`` and ``mac1_long_gbps`` are the rates of the 9,014-byte frames
of the jumbo run, over a window from the first cycle by which a beat of every
one of the eight slices has left on its port to the earliest cycle in which
any slice sent its last beat. ``top_first_word_cycles`` is the largest number
of cycles from the cycle in which the last word of a jumbo packet is accepted
at ``enc_`` to the cycle in which its first word is offered at its slice's
``out_`` port, and ``top_jumbo_cycles`` the largest number to the cycle in
which its last fragment word is taken there. The latter two come from the
probe build only.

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
- The rate window of section 5.1 opens at a fixed cycle in both builds, one
  window for both ports, and the probe build checks that every buffer of each
  port has held its slice (``out_ready`` low) before it. A slice is "offered
  packets without a break" when its ``enc_valid`` is high at every edge of the
  window.
- ``mac_valid`` may fall inside any frame (section 5.1), so the bench counts
  such gaps and does not judge them.
- "About 255 Gb/s" for frames longer than the buffer is read as an estimate.
  The bench requires at least one slice's rate, 136 Gb/s.
- The row register is "occupied" (section 5.1) when it holds a complete row,
  as the design specification (section 3.2) states, so ``out_ready`` may be
  low only after a word that completed a row.
- The buffer is full (section 5.1) with 64 rows in the SRAMs and the staging
  and row registers occupied, or with 16 frames. Section 5.1 leaves open
  whether the staging register may then hold a row of a 17th frame. The
  design specification (section 3.2) writes a frame's last row only while
  fewer than 16 frames are recorded, and the bench follows it, so that full
  means 17 frames handed over, or 66 rows. The bench cannot tell the rows in
  the port's output stage from those in the SRAMs, so it counts both.
- A due read keeps its cycle while another buffer of the port holds its slice
  (section 5.1). The holding flags reach the read through registers (design
  specification, section 3.2), so the bench accepts a slice held at any of the
  three edges before. It takes the read to be its own buffer's when a beat of
  the slice leaves the port behind at most four beats of other slices, the
  output stage of the design specification (section 3.3).
- A slice is "sending" (section 5.1, latency targets) from the cycle in which
  the bench queues a packet for it until its last frame has left its MAC
  port.
- The sensor model changes its ``alert`` output at the edge after the bench
  sets its variable, and that edge is the one from which section 5.3 counts.

2.6 Results
-----------

The runs were made with the RTL of commit 98703e1 and the bench of commit
4ea1278, in Verilator 5.046 through the sign-off command's bench, coverage
and mutant checks (``--only lock,design,bench,coverage,mutants``). The probe
build ran the same twelve runs in Verilator and, through ``make top-probe``,
in the four-state simulator. All twelve runs pass in both builds and both
simulators, with the same figures. Together they take 4.4 s of simulation in
the sign-off build, most of it in the ``counters`` run. The results of the
sign-off build are listed below, with the latencies from the probe build.

====================================================  =======  ======  ==============================
Run                                                   Cycles   Result  Figures
====================================================  =======  ======  ==============================
``+test=workload``                                    28,352   pass    ``mac_gbps`` 448.9,
                                                                       ``mac1_gbps`` 447.8, window
                                                                       from cycle 4,015 for 21,000
``+test=merge``                                       7,808    pass
``+test=ids``                                         2,060    pass
``+test=idwrite``                                     3,486    pass
``+test=regs``                                        31,722   pass
``+test=alert``                                       6,844    pass
``+test=reset_core``                                  4,117    pass
``+test=reset_axi``                                   2,830    pass
``+test=reset_min +verilator+rand+reset+2 ...``       4,440    pass
``+test=mixed +seed=1``                               6,450    pass
``+test=counters``                                    393,842  pass
``+test=jumbo``                                       41,470   pass    ``mac_long_gbps`` 252.0,
                                                                       ``mac1_long_gbps`` 252.0,
                                                                       ``top_first_word_cycles`` 9,
                                                                       ``top_jumbo_cycles`` 587
====================================================  =======  ======  ==============================

In the workload run each slice offered a word at every edge of the window,
and the ports carried 448.9 and 447.8 Gb/s against the limit of 400. In the
probe build the slices were first held by their buffers between cycles 1,108
and 1,458, so every buffer of port 0 had held its slice by cycle 1,355 and
every buffer of port 1 by cycle 1,458, 2,557 cycles or more before the window
opened. The workload's packets follow each other in a fixed order, so the
four-state simulator gives the same figures.

``mac_valid`` fell inside frames in every run but ``counters``, whose frames
have one row. The table below gives the frames with a gap and the cycles of
gaps for ports 0 and 1, as the runs printed them.

==================  ==========================  ==========================
Run                 Frames with a gap           Gap cycles
==================  ==========================  ==========================
``workload``        840 of 1,048, 903 of 1,030  4,380, 4,495
``merge``           91 of 920, 96 of 920        126, 148
``ids``             34 of 58, 33 of 61          105, 109
``idwrite``         10 of 128, 10 of 128        10, 10
``regs``            11 of 1,081, 13 of 1,082    36, 45
``alert``           23 of 89, 23 of 88          432, 432
``reset_core``      35 of 143, 44 of 122        60, 84
``reset_axi``       27 of 104, 26 of 99         45, 62
``reset_min``       68 of 180, 69 of 168        167, 169
``mixed``           115 of 416, 108 of 366      180, 190
``jumbo``           261 of 309, 261 of 309      6,502, 6,502
==================  ==========================  ==========================

At the slice ports a jumbo packet's first word was offered 9 cycles after
its last input word and its last fragment word was taken after 587 cycles,
at every slice, both with its port otherwise idle and with two other slices
of the port sending through the whole packet. ``out_ready`` was low in the
workload run in 22,037 slice cycles with a full buffer and in 14,337 for a
read that kept its cycle, and in each of the latter another slice of the
port had been held at the edge before. The 16-frame limit was met in the
``merge`` run (2,615 cycles at 17 frames) and in the ``counters`` run. With
their ports blocked, the slices of the ``merge`` run held 66 to 68 rows
each, counting the port's output stage, when ``out_ready`` was low.

In the ``alert`` run each port stayed inside its 94-row frame, at beat 75,
through stalls of 150 and 187 cycles and fell quiet 98 and 135 cycles
before the stall ended, while every other slice of the port held a whole
600-byte frame. The frames then left whole, in order. In the ``jumbo`` run
the stall stopped each uncut frame after the word that the bench aimed at,
from 250 to 266, and every frame then left whole.

The new checks were seen failing in private copies of the bench with one
limit or wait changed, run in the probe build of the four-state simulator.
They are listed below.

========================================================  ========  ===================================================
Change                                                    Run       Failure
========================================================  ========  ===================================================
Window opens 1,000 cycles after the traffic starts        workload  buffers of slices 3 and 5 first held at 1,355 and
                                                                    1,458, after the window opened
Window of 19,000 cycles                                   workload  window shorter than 20,000 cycles
Rate limit 450 Gb/s                                       workload  448.9 and 447.8 Gb/s
Other slice held at the same edge only                    workload  ``out_ready`` low with 51 rows and 3 frames
At most 0 other beats before a read's own                 workload  1 beat of another slice left first
Full from 18 frames                                       merge     more than four beats of other slices left first
Full from 67 rows                                         merge     ``out_ready`` low with 66 rows and 10 frames
At most one other slice sending                           jumbo     2 other slices sent during the latency packet
First word within 8 cycles                                jumbo     9 cycles
Jumbo packet within 560 cycles (the probe selftest)       jumbo     587 cycles
Port quiet from 8 cycles after the stall                  alert     beats 98 cycles before the end of the stall
Alert 900 cycles after the long frames are queued         alert     the ports left their long frames during the stall
========================================================  ========  ===================================================

The sign-off command's coverage reached 99.8% of lines (1,111 of 1,113) and
99.4% of branches (466 of 469). The points not reached lie in the slice: a
UDP checksum of zero, which no top set holds, one branch of the aligner and
one of the planner. The benches caught 28 of the 30 mutants drawn over all
modules and 20 of the 20 in control logic, and 3 more were proved to change
no output. The two survivors are the ones of the first round, and both are
now answered outside the command's draw.

Mutant 4 inverts bit 7 of the increment of the fourth byte of slice 4's
``SLICE_FRAGMENTS``, which only 2^24 frames reach (about 67 million cycles).
A private copy of the RTL with bit 7 of the third byte's increment inverted
failed the ``counters`` run, and one with the fourth byte's passed it. The
PRELOAD bench of section 2.7 carries every status counter into each of its
bytes in 6,267 cycles and fails on this fault. It cannot take part in the
command's mutant check, which simulates each mutant in a flattened netlist
whose counter registers have no names, so a bench that writes them does not
build there. Mutant 4 therefore remains a survivor of the draw.

Mutant 10 sticks the reset value of slice 4's stall flag (``stall_held`` in
``frag_egress``) at 0, the value that its reset writes anyway. The command's
proof on the whole top stayed undecided, while it proved mutant 104, which
removes the reset of the same register in slice 1. ``make proof-stall-held``
repeats the proof on ``frag_egress`` alone with
``tests/proofs/stall_held_reset.tcl`` in Yosys. In a copy of the module, the
script forces the multiplexer input ahead of ``stall_held`` that is taken
while ``rst_n`` is low to a given value. It then compares the copy with the
RTL in two steps. The outputs of both must agree for 8 cycles from a start of
zeros, and every named signal of the copy, registers and outputs included,
must equal its counterpart in every cycle, which is shown by induction. With
the value 0 both steps pass and all 679 signal bits are proved equal in 8 s,
so the mutant changes no output from any common start, the start of zeros
included. With the value 1 the first step fails, which is the failing case
of ``make check-selftest``: a word pushed in the first cycle after a reset is
offered one cycle later by the copy than by the RTL.

The bench of revision 1 found one fault in the RTL, which commit 327a2cb
fixed: when the core reset started to act at an edge that was not an AXI
edge, the AXI registers took the reset one edge late, and a transfer made in
the next cycle was accepted and lost (section 5.4).

The runs of this bench on the top's netlists are described in section 2.8.

2.7 Counter preload bench
-------------------------

``tb/frag_top_preload_tb.sv`` checks the byte carries of the 25 status
counters, ``ALERT_COUNT`` and each slice's ``SLICE_PACKETS``,
``SLICE_FRAGMENTS`` and ``SLICE_DROPS``. The top bench carries them into the
third byte only. Each step starts with a PRELOAD, in which the bench writes
``count`` and ``byte_full`` of every counter inside ``dut`` between two
edges, with each ``byte_full`` flag set exactly when its byte reads 0xFF.
The events then come through the ports: three rises of the sensor's alert,
and for each slice two 20-byte frames and three dropped one-word packets of
the ``counters`` set. ``ALERT_COUNT`` thus gains 3, ``SLICE_PACKETS`` 5,
``SLICE_FRAGMENTS`` 2 and ``SLICE_DROPS`` 3 in every step. Every counter is
read through AXI4-Lite after the PRELOAD and again after the events, and each
read must equal the value that the bench expects.

A whole PRELOAD sets the bytes under byte k to 0xFF..0xFE, so that the
second event carries into byte k, and fills the bytes above it with a value
that differs from counter to counter. The four steps below run for k = 1, 2
and 3 in turn.

====  ===========================================  ================================================
Step  PRELOAD                                      Byte k
====  ===========================================  ================================================
1     Whole, byte k at 0x54                        Steps to 0x55
2     Whole, byte k at 0xA9                        Steps to 0xAA
3     Whole, byte k at 0xFE                        Steps to 0xFF, and the design sets its flag
4     The bytes under k and their flags only       Carries out of 0xFF with the flag that the
                                                   design set, and wraps to 0 for k = 3
====  ===========================================  ================================================

Every bit of each byte's increment is therefore seen at 0 and at 1, and
every ``byte_full`` flag is set by the design itself before a carry uses it.
The bench writes registers inside the design, so it runs on the RTL only,
and it is not one of the sign-off command's benches (section 2.6). ``make
top-preload`` runs it in the four-state simulator with ``+period_ns=0.941``,
and ``make top-preload-selftest`` runs it on a copy of the RTL in which every
counter inverts bit 7 of its fourth byte's increment
(``tests/cases/checks/preload_counter_bit7.sed``), where it must fail.

On the RTL of release 1.0 the bench passes in the four-state simulator and
in a Verilator build with the sign-off command's options. It takes 6,267
cycles and 192 frames, in 0.05 s of simulation in Verilator. It was seen
failing on the private copies of the RTL listed below, each built the same
way in Verilator. The first copy and the selftest copy also failed in the
four-state simulator.

=========================================================  ===========================================
Change in the counter                                      First mismatch
=========================================================  ===========================================
Bit 7 of the fourth byte's increment inverted, slice 4's   ``SLICE_FRAGMENTS`` of slice 4 reads
``SLICE_FRAGMENTS`` only (mutant 4)                        0x80000000 for 0x00000000 (its filler is
                                                           0xFF), then 0xD5000000 for 0x55000000
The same, ``ALERT_COUNT`` only                             0x92000001 for 0x12000001
The same, slice 7's ``SLICE_PACKETS`` only                 0x09000003 for 0x89000003
The same, slice 0's ``SLICE_DROPS`` only                   0xC5000001 for 0x45000001
The same, every counter (the selftest)                     Slice 4's ``SLICE_FRAGMENTS`` as above, then
                                                           ``ALERT_COUNT`` 0x92000001 for 0x12000001
Bit 0 of the second byte's increment inverted, every       ``ALERT_COUNT`` reads 0x11115401 for
counter                                                    0x11115501
Bit 3 of the third byte's increment stuck at 1, every      ``ALERT_COUNT`` reads 0x111A0001 for
counter                                                    0x11120001
Third byte's flag set from 0xFD instead of 0xFE, every     ``ALERT_COUNT`` reads 0x11000001 for
counter                                                    0x12000001
=========================================================  ===========================================

2.8 Runs on netlists
--------------------

Two simulations run on the netlists of both levels. The sign-off command's
gate-level check runs every run of the level's own bench (sections 1.3 and
2.3) on the synthesized netlist and on the final netlist, each from three
random start states and from all ones, which also fill the memories. Cells
are taken from their Liberty functions without delays, the SRAMs and the
sensor from the models that the sign-off configuration names, and
``scan_en`` is held at 0. The top's netlists hold the slices as macros
without a model, so the slices run from their RTL there, and their own
netlists are simulated at the slice level. The scan shift simulation runs in
the four-state simulator with the platform's cell models and no timing. It
shifts a pseudo-random stream through every chain from unknown flop values,
and checks each chain's length and polarity and the total of scan flops
(runs dft_02 and dft_03).

The results below are those of the release runs of run make_02 for the
gate-level check, and of run reports_02 for the scan shift.

==============================  ===============================================  ==============================
Simulation                      Netlists                                         Result
==============================  ===============================================  ==============================
Gate-level check, slice         Synthesized and final netlists of the slice,     24 of 24 pass (96 runs),
                                twelve runs on each                              804 s
Gate-level check, top           Synthesized and final netlists of the top,       24 of 24 pass (96 runs),
                                twelve runs on each                              1,544 s
``make frag_slice-scan-shift``  Placed netlist of the slice, 20 chains           6,554 scan flops, pass
``make frag_top-scan-shift``    Routed netlists of the top and of its slices,    73,686 scan flops, pass
                                248 chains
==============================  ===============================================  ==============================

No gate-level simulation with delays is made, so setup and hold rest on the
timing sign-off alone. No test pattern with a capture cycle (``scan_en``
low between two shifts) is simulated. The top's functional runs are not made
with the slices' netlists in place, and the probe build and the PRELOAD
bench run on the RTL only.

3 Release 1.1 bench additions
=============================

Release 1.1 adds a frame counter and a wait counter for each MAC port and
raises ``VERSION`` to 0x46520101 (*mollendo-frag interface specification*,
sections 5.6 and 6). The top bench of release 1.0 stays as it is in
``tb/``. The bench of release 1.1 is a copy of ``tb/`` with ``eco/tb.patch``
applied (*ECO 1: MAC port counters*, section 2), which changes
``frag_top_tb.sv`` and adds ``frag_top_mac_preload_tb.sv``. The additions
were written from sections 5.4 to 5.6 and 6 of the specification, without
the ECO's RTL. The twelve runs keep their plusargs, so the ECO's sign-off
configuration names the same runs as the release.

3.1 Counts at the ports
-----------------------

The bench counts the events of section 5.6 from the values that it samples
at each edge, which are those of the cycle that ends there. ``MAC_FRAMES``
of port p steps where ``mac_valid[p]``, ``mac_ready[p]`` and ``mac_last[p]``
are all high, and ``MAC_WAITS`` where ``mac_valid[p]`` is high and
``mac_ready[p]`` is low. The counts are 0 at every edge at which the core
reset acts, and an AXI reset leaves them as they are. The bench keeps the
counts of the last 1,024 edges, so that each read is compared with the count
at the edge that took its address, which holds that edge's events and none
after it. The rules below are added to those of section 2.2.

====================  =====================================================================
Item                  Rule checked
====================  =====================================================================
``VERSION``           Reads 0x46520101.
MAC counters          Every read of ``MAC_FRAMES`` or ``MAC_WAITS`` in any run equals the
                      bench's count at the edge that took the read's address.
Frame count           In the workload run both MACs are always ready, so ``MAC_WAITS`` is
                      0, and ``MAC_FRAMES`` equals the frames that the stream monitor
                      checked on the port.
Backpressure          In the backpressure phase of the merge run each port holds back at
                      least 20 first beats, 20 beats inside frames and 20 last beats, and
                      has at least 20 cycles with ``mac_ready`` low and no beat offered,
                      which count no wait.
Idle ports            ``mac_ready`` held low for 64 cycles on ports with nothing to send
                      counts no wait.
Placed events         An event that a planned read places near its address edge
                      (section 3.3) is seen at that edge and alone among the edges from
                      two before to one after, and a placed byte carry falls on its edge.
Resets                A read cut off by a reset returns nothing, and the AXI checks of
                      section 2.2 fail on any read data that follows it. A read in the
                      first cycle after a reset ends is taken normally.
====================  =====================================================================

3.2 Runs
--------

The sign-off command allows twelve runs, so the new steps are added to the
runs that already make the conditions they need. The table below lists the
additions, and the ``ids``, ``idwrite``, ``alert`` and ``jumbo`` runs are
unchanged.

===============================  ===========================================================
Plusargs                         Additions
===============================  ===========================================================
``+test=workload``               All four counters read 1,000, 6,000, 11,000 and 16,000
                                 cycles into the rate window and after the drain,
                                 ``VERSION`` at the end
``+test=merge``                  All four read every 200 cycles of the backpressure phase
                                 (MAC ready 70%, input gaps 30%) and after it, 64 cycles of
                                 ``mac_ready`` low on idle ports, then the planned reads of
                                 section 3.3
``+test=regs``                   The address sweep reads the four counters at 0 after reset
                                 and after the writes everywhere, which they ignore
``+test=reset_core``             All four read after each of the six core resets
``+test=reset_axi``              All four read after each of the five AXI resets
``+test=reset_min``              21 resets of 8 cycles around MAC counter reads
                                 (section 3.3), each followed by a MAC counter read in the
                                 first cycle after it ends, and all four at the end
``+test=mixed +seed=1``          A MAC counter among the random register reads, all four at
                                 the end
``+test=counters``               All four read after 65,540 frames from every slice, which
                                 carry each ``MAC_FRAMES`` into its third byte (262,160)
===============================  ===========================================================

3.3 Reads while the counters step
---------------------------------

A planned read is set up at an AXI edge E. Its address is driven so that it
is taken at edge a = E + 6, and ``mac_ready`` of the port is set for the
edges a - 3 to a + 2 ahead of its random drive. The bench then checks from
its own counts that each event landed where it was placed, and tries a step
again up to four times if it did not. The steps below run in the merge run
on both ports.

===============================================  ===============================================
Step                                             Placement
===============================================  ===============================================
A frame ends at a - 2, a - 1, a or a + 1         The buffers hold one-row frames behind a low
                                                 ``mac_ready``, so a last beat waits at the
                                                 port. ``mac_ready`` is high at the one edge
                                                 only, and both ``MAC_FRAMES`` (one event) and
                                                 ``MAC_WAITS`` (an event at nearly every other
                                                 edge) are read
``MAC_FRAMES`` carries at a                      Frames are let through one at a time until
                                                 the count's first byte reads 0xFF, and the
                                                 next one ends at a, so the read must return
                                                 the carry into the second byte
A beat is held back at a - 2, a - 1, a or a + 1  Frames of six rows or more wait, and
                                                 ``mac_ready`` is low at a - 3 and at the one
                                                 edge and high at the others
``MAC_WAITS`` carries at a - 1, a or a + 1       ``mac_ready`` is held low, so the count steps
                                                 at every edge and the edge of its carry into
                                                 the second byte is known ahead. One beat is
                                                 let through where the carry would miss the
                                                 AXI edges
===============================================  ===============================================

In the ``reset_min`` run MAC ready is 60% and the traffic goes on. Each of
the three kinds of reset (core, AXI, both) starts to act at each edge from
a - 1 to a + 5 of a MAC counter read whose ``rready`` rises one AXI cycle
late, so that its data is taken at a + 4 at the earliest. The bench expects
the read to be cut off by every reset that starts to act by a + 4, and the
read at a + 5 to return its count. After each reset a MAC counter read is
made in the first cycle after the reset ends. That read returns the events
since a core reset, or the kept count with the events after an AXI reset.

3.4 MAC counter preload bench
-----------------------------

``tb/frag_top_mac_preload_tb.sv`` carries the four MAC counters into their
third and fourth bytes and through the wrap at 2^32, which the top bench
cannot reach in a short run. Each step starts with a testbench preload, in
which the bench writes ``count`` and ``byte_full`` of each counter of
``u_mac_stats`` between two edges, with each ``byte_full`` flag set exactly
where its byte reads 0xFF. A module that the file binds into
``frag_mac_stats`` makes the preload, and only after both ports have had no
event for six edges. The events then come through the ports as one-row
frames of the ``counters`` set, with ``mac_ready`` driven as in section 3.3,
and the reads are checked as in section 3.1 with the bench's counts starting
from the preloaded values.

In steps 1 to 5 each ``MAC_FRAMES`` is preloaded 6 events below its carry
and each ``MAC_WAITS`` 250 events below it. The bytes from the one that takes
the carry upwards hold a value that differs from counter to counter. Each
counter then gets a read of its own, placed so that its carry falls at the
edge given in the table below.

====  ======================================================  ============================
Step  Testbench preload                                       Carry of every counter
====  ======================================================  ============================
1     Below a carry into byte 2                               At a
2     Below a carry into byte 3                               At a
3     2^32 - 6 (frames) and 2^32 - 250 (waits)                Wrap at a - 1
4     As step 3                                               Wrap at a
5     As step 3                                               Wrap at a + 1
6     2^32 - 1 - c for counter c, then a core reset of 8      Every count 0 after the
      cycles                                                  reset, 1 after its first event
7     As step 6, with an AXI reset                            Kept, then wraps on events
8     As step 6, with both resets                             As step 6
====  ======================================================  ============================

A MAC counter read follows each reset in the first cycle after it ends. A
core reset must clear the flags with the count, or the first event after it
would carry into every byte. The bench is an ``[[extra_bench]]`` of the ECO's sign-off configuration with the
plusargs ``+test=mac_preload``, so it takes part in the coverage and mutant
checks but not in the gate-level check or at a release. The mutant check
simulates a flattened netlist with no ``frag_mac_stats`` instance, so the
preload module is not bound there. The bench then says so in its log, counts
from 0, carries each ``MAC_WAITS`` into its second byte at a read, and makes
steps 6 to 8 without the preload.

3.5 Results
-----------

The runs were made on the patched RTL and bench of ECO 1 in Verilator 5.046
through the sign-off command's bench, coverage and mutant checks
(``--only design,bench,coverage,mutants``), with the ECO's configuration and
the ``[[extra_bench]]`` entry of section 3.4. All twelve runs of the top
bench pass, and so does the preload bench in both of its builds. The twelve
runs take 5.8 s of simulation together, against 40 s allowed, most of it in
the ``counters`` run. The results are listed below.

===============================  =======  ======  ===============================================
Run                              Cycles   Result  MAC counter figures
===============================  =======  ======  ===============================================
``+test=workload``               28,392   pass    ``MAC_FRAMES`` 1,048 and 1,030, ``MAC_WAITS`` 0
``+test=merge``                  12,212   pass    Held back 34 and 32 first beats, 93 and 80
                                                  inside frames, 40 and 40 last beats, 269 and
                                                  249 cycles of ready low with no beat, 32 planned
                                                  reads all placed at the first try
``+test=ids``                    2,060    pass
``+test=idwrite``                3,486    pass
``+test=regs``                   31,722   pass
``+test=alert``                  6,844    pass
``+test=reset_core``             4,021    pass
``+test=reset_axi``              3,036    pass
``+test=reset_min ...``          6,968    pass    18 of 21 reads cut off by a reset, as expected
``+test=mixed +seed=1``          7,056    pass
``+test=counters``               393,874  pass    ``MAC_FRAMES`` 262,160 on each port
``+test=jumbo``                  41,470   pass
``+test=mac_preload``            4,910    pass    103 reads, 10 frame and 10 wait carries at a
                                                  read (coverage check), 1,426 cycles without
                                                  the preload (mutant check)
===============================  =======  ======  ===============================================

The coverage check reached 99.8% of lines (1,125 of 1,127) and 99.4% of
branches (474 of 477) on the patched RTL. The points not reached are the
three of release 1.0 in the slice, so every line and branch of
``frag_mac_stats`` and of the changed lines of ``frag_regs`` is reached. The
benches caught 28 of the 30 mutants drawn over all modules and 20 of the 20
in control logic, and 3 more were proved to change no output. The one
mutant drawn in ``frag_mac_stats`` (mutant 13, bit 1 of ``frame_event``
inverted) was caught. The two survivors are the ones of release 1.0
(section 2.6).

The new checks were seen failing on private copies of the patched RTL, each
with one change. The table below lists the changes, the runs that failed and
the first mismatch.

====================================================  ======================  ==========================================
Change                                                Runs failed             First mismatch
====================================================  ======================  ==========================================
``mac_last`` inverted in the frame event              workload, merge,        ``MAC_FRAMES`` of port 0 reads 0x00000DBD
                                                      reset_axi, reset_min,   for 0x000000A8 in the workload
                                                      mixed, mac_preload
Frames counted as beats (no ``mac_last``)             workload, merge,        0x00000E65 for 0x000000A8
                                                      reset_core, reset_axi,
                                                      reset_min, mixed
Waits counted without ``mac_valid``                   merge, reset_core,      ``MAC_WAITS`` of port 0 reads 0x00000298
                                                      reset_axi, reset_min,   for 0x00000268 under backpressure
                                                      mixed, mac_preload
Events one cycle later (a second event register)      merge, reset_core,      ``MAC_WAITS`` of port 1 reads 0x00000269
                                                      reset_axi, reset_min,   for 0x0000026A under backpressure
                                                      mixed, mac_preload
Events one cycle earlier (no event register)          merge, reset_core,      ``MAC_WAITS`` of port 0 reads 0x000002B9
                                                      reset_axi, reset_min,   for 0x000002B8 under backpressure
                                                      mixed, mac_preload
Counters cleared by the AXI reset                     reset_axi, reset_min,   ``MAC_FRAMES`` of port 1 reads 0 for 3
                                                      mac_preload             first after an AXI reset
``MAC_FRAMES`` and ``MAC_WAITS`` swapped              workload, merge,        ``MAC_FRAMES`` of port 0 reads 0 for
                                                      reset_core, reset_axi,  0x000000A8 in the workload
                                                      reset_min, mixed,
                                                      mac_preload
Ports swapped                                         workload, merge,        0x000000A2 for 0x000000A8 in the workload
                                                      reset_core, reset_axi,
                                                      reset_min, mixed,
                                                      mac_preload
``VERSION`` of release 1.0                            workload, regs, mixed   ``VERSION`` reads 0x46520100 for
                                                                              0x46520101
Fourth byte held at 0xFF (no wrap), every counter     mac_preload             ``MAC_FRAMES`` of port 0 reads 0xFF000000
                                                                              for 0 across the wrap
====================================================  ======================  ==========================================

The last change is seen by the preload bench alone, since the top bench's
counts stay far below 2^24. The faulty copies were built with the sign-off
command's Verilator options and run with the same plusargs, outside the
command.

The new steps were not run in the four-state simulator, nor on the ECO's
netlists. The sign-off command's gate-level check runs the twelve runs of the
top bench there, and the preload bench runs on the RTL only.

4 Release 2.0 bench additions
=============================

The bench of release 2.0 is release 1.1's with ``jumbo/tb.patch`` applied
on top of ``eco/tb.patch``. It was written from the interface
specification and the derivative's plan (section 1) without the
derivative's RTL, and it keeps the twelve runs and their names. The
additions are listed in the table below.

===============================  ===========================================================
Plusargs                         Additions
===============================  ===========================================================
``+test=workload``               Rate window opened once every buffer of the port has held
                                 its slice (specification, section 5.1), at least 20,000
                                 cycles long; ``VERSION`` reads 0x46520200
``+test=jumbo``                  Uncut 9,014-byte frames on both ports with every slice
                                 loaded, refilled without a break, each frame checked whole
                                 and without a gap above its beats and waits; frames of the
                                 longest length a slice can send (9,248 bytes) on every slice
``+test=merge``                  Frames of 2 to 4 words ready at every buffer of a port in
                                 the same cycle, after a frame from each slice in turn, the
                                 south row's packets offered one cycle ahead for the stage
``+test=regs``                   The enable bits of slices 1, 3, 5 and 7 cleared at the same
                                 edge in twelve trials, a 132-word packet offered one cycle
                                 later in each: a started packet is taken to its last word,
                                 no first word is taken while the bit is low, and at least
                                 two trials take the first word before the first refusal
``+test=reset_core``,            Each reset alone, at 8 cycles, in the middle of frames over
``+test=reset_axi``              4 KB in a slice, in its buffer and on the MAC port, with a
                                 stream word and an AXI access in the first cycle after it
``+test=alert``                  The stall timed at the slice port through the probes of the
                                 slices' ``in_`` ports; expectations that follow the buffer's
                                 size scaled to 256 rows
===============================  ===========================================================

The copies on which the additions were seen failing are kept in
``tests/cases/bench_jumbo`` as patches of the derivative's RTL, and ``make
frag_top_jumbo-bench-cases`` runs each in the runs that must catch it, in
the project's four-state simulator, beside the unbroken copy, which must
pass those runs. The cases are listed in the table below.

==========================  ==================================================  ============
Case                        Fault                                               Runs
==========================  ==================================================  ============
``release_1_1``             Release 1.1's RTL with 4 KB buffers                 jumbo, alert
``mac_last_high``           ``mac_last`` of both merges stuck high              reset_core
``axi_reset_core``          The AXI reset also resets the core                  reset_axi
``store_reset_lost``        The merges' beat store keeps its pointers through   reset_core
                            a reset
``reset_sync_late``         Both reset synchronizers release ten cycles late    reset_core
``merge_draw``              Bit 1 of ``~offered + 1`` in the east merge's       merge
                            choice stuck at 1 (a mutant of the sign-off draw)
``stage_enable_ignored``    The stream stage ignores the slice's enable         regs
``stage_packet_cut``        The stream stage stops a started packet when the    regs
                            enable falls
==========================  ==================================================  ============

The function checks on this bench gave 15 of 15 runs, 99.8% of lines and
99.4% of branches, and 93.3% and 95.0% of the two mutant draws (run
jumbo_07). The third survivor, ``expect_first`` of slice 7's ingress held
at 1, changes only when a south-row slice lowers ``in_ready`` inside a
packet, which the specification (section 4.1) leaves free, and has no
run that fails on it.

5 Release 2.1 bench additions
=============================

Release 2.1's bench is release 2.0's with ``eco/continuous/tb.patch``. It
keeps release 2.0's twelve runs, and six of them end with a phase in which
``CONFIG`` bit 9 (continuous frames, interface specification section 5.7)
is set, each after the run's own checks and figures, which are unchanged.
Every phase but the one in ``jumbo`` starts with a core reset of 8 cycles.
The phases are listed in the table below.

==============  ================================================================================
Run             Phase with the bit set
==============  ================================================================================
``counters``    Workload at an MTU of 1,500 with the workload run's rate window: figures
                ``cont_mac_gbps`` and ``cont_mac1_gbps``
``jumbo``       Uncut 9,014-byte frames: figures ``cont_mac_long_gbps`` and
                ``cont_mac1_long_gbps``
``merge``       ``mac_ready`` low in bursts and at random inside frames of 64 to 9,248 bytes,
                then one buffer of each port sending frames of 2 to 4 rows back to back behind
                a blocked port, released under random backpressure
``mixed``       The bit set and cleared by AXI writes in mid-traffic (byte-1 and whole-word
                writes), with gaps required of one slice's frames while it is clear
``reset_core``  A core reset of 8 cycles inside frames on both ports, an access in the first
                cycle after it, the bit read back as 0 and gaps required again
``reset_axi``   Two AXI resets of 8 cycles inside frames, an access in the first cycle after
                each, the bit still 1 and frames still without gaps; the second drops a clear
                whose data never came
==============  ================================================================================

``regs`` also reads ``VERSION`` as 0x46520201 and writes ``CONFIG`` bit 9
with every byte strobe, bits 10 and 11 reading 0. Every write of the bit
is read back at once. In each phase the bench counts, for each port, the
cycles in which ``mac_valid`` is low after a frame's first beat and before
its last, from 12 edges after a set's write response to 2 edges after a
clear, and prints the count as figure ``cont_gaps``; any such cycle fails
the run, except in ``merge``. There each such cycle is printed as a
``GAP`` line and the sign-off goal on ``cont_gaps`` fails on it instead,
so that the coverage and mutant checks keep running on the bench; that
way was taken while design review C9 stood open (15 such cycles on the
layout of run eco_02, one in each of 15 frames that follow a frame of the
same buffer). With the merges' count of release 2.1 (ECO plan, section 8)
the phase has none. Every other check of ``merge`` still fails the run.

The bench passed every run on release 2.1's RTL of run eco_02 in the
four-state simulator; on the RTL with the merges' change only run
``counters`` ran there (the failing case's unbroken copy, run make_05).
Its figures of release 2.0 equal release 2.0's bench on
release 2.0's RTL (448.9 and 447.1 Gb/s at an MTU of 1,500, 452.5 Gb/s for
uncut frames). The new phases lengthen ``merge`` from 13,586 to 36,248
cycles, ``mixed`` from 8,018 to 35,606 and ``counters`` from 393,874 to
426,380. The merges' revision that reserves no output slot for a credit
that no buffer takes passed ``merge`` with no gap in the simulator for
eight seeds before it went into release 2.1 (ECO plan, section 8); the
sign-off command's bench runs of run eco_03 give ``cont_gaps`` 0 in all
six phases.

The failing case ``release_2_0`` in ``tests/cases/bench_continuous`` runs
``counters`` on release 2.0's RTL, where the bit reads 0, and must fail with
the gap message; ``make frag_top_continuous-bench-case`` runs it beside the
unbroken copy, which must pass. It gives ``000081ff`` for ``000083ff`` at
the read-back and 7 gap cycles in 24-beat frames. Twelve mutants written by
hand in the patch's lines (write, reset and read-back of the bit,
``VERSION``, each buffer's flag, one port only, the bit stuck at 1) were
run on an RTL revision that still held the merge change above: the eleven
in lines that release 2.1 keeps were each caught.

The sign-off command's function checks on this bench, in the whole run of
run eco_02, gave 15 of 15 bench items, 99.8% of lines and 99.4% of
branches, and 93.3% and 95.0% of the two mutant draws; the survivors are
release 2.0's three (section 4). The bench's figure ``cont_gaps`` there is
20 in run ``merge`` and 0 in the other five phases.

6 Release 2.2 bench additions
=============================

Release 2.2's benches are release 2.1's with ``release_2_2/tb.patch`` (top)
and ``release_2_2/slice_tb.patch`` (slice). Each keeps its twelve runs, the
most that the sign-off command takes, so the tests of release 2.2's fixes
are added to existing runs. They are listed in the table below.

===============  ==================================================================================
Run              Addition
===============  ==================================================================================
slice            After the malformed set, 186 packets built by the bench in 62 groups of three
``malformed``    (cut, uncut and an ordinary packet): the inner checksum field at every even
                 position of an IPv4 (IHL 5 to 15) or IPv6 outer header, for UDP and TCP, each
                 required dropped with cause 0 (interface specification, section 3.2, check 10),
                 and the field just before and just past the header, required sent with every
                 IPv4 header checksum verifying
top ``merge``    After the run's continuous frames phase and a fresh power-on, ``CONFIG``
                 0x000083FF and four uncut frames of 404, 263, 71 and 195 bytes on slice 0 and on
                 the last slice of port 1 under ``mac_ready`` 2 cycles low and 3 high at each of
                 its five phases; the 252 fixed patterns of 1 to 6 cycles low and 1 to 6 high at
                 every phase, with one and with two slices a port; random frames under random
                 bursts. Every gap inside a frame fails the run (section 5.7)
top              After the run's continuous frames phase and a fresh power-on, a write and then a
``reset_core``   read of ``VERSION`` whose response is held by a low ready while ``rst_n`` falls 1
                 to 4 cycles after it is first offered, for 8 cycles: the response must stay
                 offered at every AXI edge until its transfer, the write answer OKAY, the read
                 return ``VERSION`` and the ready outputs stay low while the core reset acts
                 (section 5.4)
===============  ==================================================================================

The top bench's own AXI checks follow the new reset rule in every run:
the ready outputs are low while either reset acts, ``s_axi_bvalid`` and
``s_axi_rvalid`` fall only in an AXI reset, and a write across a core
reset lands only if its address and data were both taken after the reset.
The top bench's packets hold no descriptor that check 10 alone makes
malformed (its inner headers start 8 bytes after the outer header), so
check 10 is tested at the slice.

The failing cases are run by ``make release_2_2-bench-cases`` in the
four-state simulator, beside the unbroken copies on release 2.2's RTL,
which must pass. Run ``malformed`` on release 1.0's slice RTL fails with
``packet 75: frame 0 sent, but its UDP checksum field (bytes 32 and 33)
lies on the TTL and protocol of the outer IPv4 header (bytes 24 to 55);
expected a drop with cause 0``. Run ``merge`` on release 2.1's RTL fails
with ``MAC port 1 frame 238 of 2 beats: mac_valid low in 1 cycles inside
it with continuous frames set``, and run ``reset_core`` with the bench's
mismatch limit raised fails with ``write with rst_n falling 1 cycle after
its response: s_axi_bvalid fell at cycle 35948 before its transfer``; without
the raised limit it stops at the run's own checks of AXI accesses across
a core reset, which fail there first. ``tests/cases/slice_2_2`` and
``tests/cases/bench_2_2`` give each case.

The sign-off command's function checks of release 2.2 (runs rel22_02 and
rel22_04, and again with the release bars in run make_07) give the figures
in the table below.

===============================  ==================  ==================
Check                            Slice               Top
===============================  ==================  ==================
Bench items                      15 of 15            15 of 15
Lines / branches (bar 90%)       100 / 99.3%         99.8 / 99.4%
Mutants, all / control           93.3 / 90.0%        93.3 / 95.0%
===============================  ==================  ==================

The top's survivors are the three of releases 2.0 and 2.1 (section 4),
and the slice's four are of the kinds that run tb_01 traced to no port
behaviour.

Not run: the benches in the four-state simulator on release 2.2's final
netlists (the sign-off command's gate-level check runs them in Verilator).
