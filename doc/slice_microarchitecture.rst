.. ----------------------------------------------------------------------
.. slice_microarchitecture.rst
.. Units, pipeline and figures of the fragmentation slice
.. ----------------------------------------------------------------------

==================================
frag_slice micro-architecture
==================================

``frag_slice`` is a store-and-forward pipeline on ``clk``. Each accepted word
is written into the four-bank ring while the ingress checks the outer header
and the checksum unit sums the inner TCP or UDP segment. Three cycles after
the last word of a packet its record is pushed, and the ring reader and the
planner start on it. The planner issues one command for each output word, and
the aligner builds that word from the ring words, the header template and the
field patches. The ports, packets and rates are those of *mollendo-frag
interface specification*.

1 Units
=======

The units are listed below in data-flow order. Each is one file under
``rtl/slice``.

===================  ==============================================================
Unit                 Contents
===================  ==============================================================
``frag_ingress``     Port registers, 4-word input FIFO, header fields and checks,
                     record and cut-record pushes, identifier requests
``frag_csum``        Byte masks, 8-to-1 adder tree, accumulators, fold, in 5 stages
``frag_records``     32 packet records with the inner checksum written later
``frag_ring``        Four ``frag_sram`` banks, holding registers, ring reader,
                     4-word read FIFO
``frag_plan``        Identifier FIFO, packet and fragment state, next-fragment
                     calculation, word commands with field patches
``frag_align``       Ring word pair, two-position shift, template merge, patches,
                     end-of-frame zeroing, 6-word header template
``frag_egress``      Output register, one skid entry, droop stall, frame pulses
``frag_fifo``        Register FIFO used by the ingress, ring and planner
===================  ==============================================================

2 Ingress
=========

Every input goes straight into a port register. A word is accepted when the
registered ``in_valid`` and the previous value of ``in_ready`` are both high.
``in_ready`` is a register that is high only while the input FIFO has room for
the word that may be taken at the coming edge and the one after it, and while
a packet record is free for each of them in case both start a packet. It is
low between packets while ``cfg_enable`` is low. Words past the 1,024th of a
frame are accepted and not stored.

The outer header half-words at ``outer_l3_off``, ``+2``, ``+4`` and ``+6`` are
taken from the words as they pass (stage A). The checks of the interface
specification section 3.2 are made from them, from the descriptor and from
the frame length, and the record is registered one cycle after the last word
(stage B) and written into the record array at the next edge.

A packet whose length field shows a cut, whose early checks pass and whose
don't-fragment flag is clear reserves one of 4 cut records when the half-word
at ``outer_l3_off + 6`` has passed, and its destination enters a 4-entry queue
of wanted identifiers. The input stops while no cut record is free. At most
two identifiers are requested, held or in use at once, and ``id_req`` falls in
the second cycle after ``id_grant``.

3 Packet records
================

A packet record holds the fields below. Records are written in packet order,
one for every packet, and the record index is the tag that the checksum unit
uses to write the inner checksum later.

==================  =====  ================================================
Field               Bits   Use
==================  =====  ================================================
last word index     10     Words of the frame less one (1,023 when too long)
last word bytes     4      Valid bytes of the last word, 0 means 16
drop                1      Packet is dropped
cut                 1      Length field shows a cut
identifier          1      An identifier was requested for the packet
checksum enable     1      ``l4_kind`` is 1 or 2
checksum position   8      Output half-word of the inner checksum field
checksum            16     Written by the checksum unit
checksum ready      1      Set by that write, or at the push if not needed
==================  =====  ================================================

The array has 32 entries. An entry is free again once both the reader and
the planner have passed it, so entries are released in packet order even
when the planner passes over dropped packets ahead of the reader. Back-to-back uncut packets leave the output about
one packet behind the input. After a 1,514-byte packet that lag is about 106
cycles, so a run of 64-byte packets keeps about 27 records waiting. A cut
packet also pushes a cut record of 126 bits, with its payload per fragment,
fragmentable length, the sizes of fragment 0 and the folded static IPv4 header
sum, into a 4-entry FIFO.

4 Inner checksum
================

The checksum unit takes the accepted words from the port registers. Its
stages are listed below, with the cycle after the last word at which each
holds that word's result.

=====  ==================================================================  ======
Stage  Work                                                                Cycle
=====  ==================================================================  ======
1      Byte masks of the L4 region, pseudo-header addresses and outer      1
       header, from half-word positions against the descriptor offsets
2      Masked half-words summed in pairs, protocol plus L4 length          2
3      Packet accumulators, 30 bits (L4, with the pseudo-header part at    3
       the last word) and 21 bits (IPv4 header)
4      First fold                                                          4
5      End-around carry, complement, UDP 0 sent as 0xFFFF                  5
=====  ==================================================================  ======

The result is written into the packet's record, and the planner can also take
it from the unit's output register in the cycle it appears. The unit's clock
is gated while no word is in it.

5 Ring and reader
=================

Word address a lies in bank a mod 4 at row a / 4. The reader has priority on
a bank. A write that meets a read enters the bank's holding register and is
written in the next cycle the bank is not read; the writer waits while the
holding register of its bank is full. A read of a held word returns the
holding register, which cannot change before the read data is taken.

The reader walks the records in order and reads every word of each packet
that is not dropped. An idle reader issues the first read in the cycle it
takes a record, and a busy one takes the next record with its last read. A
dropped packet is passed over in one cycle. A read is
issued only below the write pointer and only while the 4-word read FIFO has
room for it and the two reads in flight. The read data is selected from the
bank (or holding register) into the FIFO two cycles after the issue. The
writer waits while the ring is full, which is 1,024 words ahead of the reader.

6 Planner
=========

The planner takes the next record when the current packet ends, in the same
cycle, so packets leave without gaps. It takes a packet only with its inner
checksum, so that no packet waits inside for it. A cut packet also takes its
cut record and the next granted identifier, and the IPv4 header checksum of
fragment 0 is prepared one cycle ahead from the two FIFO heads.

For each output word the planner registers a command: how the aligner takes
ring words, the shift, the byte where the header template ends, the end of the
frame, and up to 16 patched bytes. A header field lies at a fixed half-word
from ``outer_l3_off``, so each of the 8 half-word lanes compares its distance
from the header start with the field positions below.

=============  ==========================  ================================
Outer header   Half-word from the header   Value
=============  ==========================  ================================
IPv4           1                           Total length
IPv4           2                           Identification, bits 15:0
IPv4           3                           Flags and fragment offset
IPv4           5                           Header checksum
IPv6           2                           Payload length
IPv6           3 (first byte)              Next header 44
IPv6           20 to 23                    Fragment header
=============  ==========================  ================================

While a fragment is sent, the fields and word counts of the next one are
worked out in six cycles, from the ring byte where its payload starts and the
payload still to send. The fragment before the last carries at least 504
bytes of payload, so the next fragment is always ready.

7 Aligner
=========

The aligner keeps the last two ring words it took. A command takes the next
ring word (pop), keeps the pair (hold), or moves the current word into the
previous place without a read (tail, for a last word whose bytes all lie in
the previous ring word). The payload shift is 0 or 8 bytes, so the ring part of
an output word is either the current word or the high half of the previous
word followed by the low half of the current one. Bytes below the template
end come from the header template (fragments after the first) or from the
unshifted current word (IPv6 fragment 0), then the patches apply, and bytes
past the end of the frame are zero.

Output words 0 to 5 of fragment 0 of a cut packet are written into the
template after the patches. Every patched field is patched again in each
fragment, so the later fragments read only payload from the ring.

8 Egress
========

``out_data``, ``out_valid``, ``out_last`` and ``out_bytes`` come from
registers. The aligner pushes a word only while the skid entry is empty, so
each output register chooses between its next value with and without a
transfer ahead of the ``out_ready`` pin, and the pin drives one multiplexer
select. This is the only input with logic ahead of its registers, because a
registered output word cannot otherwise hold until its transfer.

``stall`` is registered at edge 2 and ``out_valid`` is low from edge 3 until
``stall`` has been low for two edges. The held word is offered again after the
stall. ``sts_fragment`` pulses in the cycle after each ``out_last`` transfer.

9 Reset
=======

The reset input clears only ``in_ready``, ``out_valid``, ``id_req`` and the
``sts_*`` outputs directly, so they are low from the first cycle of the reset.
Every other register takes a registered copy of the reset, one cycle later,
which gives its fan-out tree a whole period. ``in_ready`` can rise in the
second cycle after the reset.

10 Latency, rate and size
=========================

The figures below come from the project's slice testbench and the RTL
author's own directed runs of the RTL in the two simulators, and from one
synthesis of the RTL at the SS corner with the project's synthesis script.
Timing figures rest on the typical-only SRAM view and the synthesis estimate
of the layout, so they are estimates.

===============================================  ============  ==============
Figure                                           Target        Measured
===============================================  ============  ==============
First-word latency (testbench run ``directed``)  11 cycles     9 cycles
9,000-byte IPv4 packet (run ``jumbo``)           590 cycles    587 cycles
Input rate, uncut packets (run ``workload``)     136 Gb/s      136.000 Gb/s
Output rate, cut packets (run ``workload``)      136 Gb/s      136.000 Gb/s
Cells at 0.941 ns                                26,000        18,251
Registers                                        ..            6,651
SLVT share                                       35%           0.2%
===============================================  ============  ==============

The latency of a packet with an inner checksum is counted below from the edge
at which its last word is accepted. Without a checksum the planner starts at
edge 4 and the latency is 8 cycles.

=====  ==========================================================
Edge   Event
=====  ==========================================================
0      Last word in the port registers
1      Stage A, checksum stage 1
2      Record registers
3      Record written, checksum accumulated
4      First read issued
5      SRAM read, checksum in the unit's output register
6      Read FIFO, packet taken by the planner
7      First command
8      Output register, ``out_valid`` high
9      ``out_valid`` seen high
=====  ==========================================================

At a 0.80 ns clock every internal stage meets by the synthesis estimate. The
latest are the reader's pass over a dropped record, the checksum unit's
second and third stages and the fragment-0 header checksum. Paths at the
ports are set by the port budgets of *frag_slice layout* and were not closed
in synthesis. The ``out_ready`` net, with about 140 loads, is buffered only
in layout.
