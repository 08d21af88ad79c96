.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, registers and behaviour seen at them
.. ----------------------------------------------------------------------

=========================================
mollendo-frag interface specification
=========================================

mollendo-frag cuts IP packets into fragments at the tunnel egress of a
2x400GbE DPU. Each of ``SLICES`` slices (6 to 8, built with 8) takes one
packet at a time on a 128-bit stream, stores it, fills in the inner TCP or
UDP checksum, and emits the packet, or its fragments if the outer IP packet
is longer than the path MTU, on a 128-bit stream. The top merges the slices
onto two 512-bit MAC streams, allocates fragment identifiers and holds the
AXI4-Lite registers. This document gives everything that is seen at the
ports of ``frag_top`` and ``frag_slice``, so that both can be verified from
it. The reference model (``model/frag_model.py``) implements sections 3 and 4.

1 Conventions
=============

1.1 Streams
-----------

Every stream uses valid/ready handshakes. A transfer takes place in each
cycle of ``clk`` in which valid and ready are both high at the rising edge.
Once valid is high it stays high, with the word unchanged, until the
transfer, with one exception: a slice's ``out_valid`` falls while ``stall``
is asserted (section 4.7). Ready may fall without a transfer.

Byte k of a word is carried on bits ``8k+7`` to ``8k`` (byte 0 on bits 7 to
0), and byte 0 of a packet is byte 0 of its first word. Multi-byte header
fields are in network order, so the most significant byte of a field has the
lowest byte number.

On 128-bit streams, ``*_bytes`` gives the number of valid bytes of the word
that carries ``*_last``, where 0 means 16. It is ignored on other words, which
hold 16 valid bytes. Bytes beyond the end of a packet in its last word are
driven as zero by the design and ignored on its inputs.

1.2 Clocks and resets
---------------------

``clk`` is the core clock (1.0625 GHz, 0.941 ns). ``axi_clk`` is ``clk``
divided by two inside ``frag_top``. The AXI4-Lite ports are sampled and
driven on the rising edges of ``clk`` at which ``axi_phase`` is high, which
are the rising edges of ``axi_clk``.

``rst_n`` (core reset) and ``axi_rst_n`` (AXI reset) are asynchronous,
active low inputs of ``frag_top``. Each is synchronized to ``clk`` by two
flip-flops and acts synchronously, so its effect starts on the third rising
edge of ``clk`` after the input falls and ends on the third rising edge
after the input rises. ``frag_slice`` receives the synchronized core reset on
its own ``rst_n`` input, which is synchronous and active low.

2 Ports
=======

2.1 frag_slice
--------------

The ports of one slice are listed in the table below. All are synchronous to
``clk``. Inputs are captured in a register with no logic ahead of it, and
outputs are driven from registers.

=================  =====  =====  ==================================================
Port               Dir    Width  Function
=================  =====  =====  ==================================================
``clk``            in     1      Core clock
``rst_n``          in     1      Synchronous reset, active low
``in_valid``       in     1      Input word valid
``in_ready``       out    1      Input word accepted
``in_data``        in     128    Input word
``in_desc``        in     64     Packet descriptor, read with the first word
``in_bytes``       in     4      Valid bytes of the last word, 0 means 16
``in_last``        in     1      Last word of the packet
``out_valid``      out    1      Output word valid
``out_ready``      in     1      Output word accepted
``out_data``       out    128    Output word
``out_bytes``      out    4      Valid bytes of the last word, 0 means 16
``out_last``       out    1      Last word of a fragment (or uncut packet)
``id_req``         out    1      Identifier wanted
``id_dest``        out    5      Destination index of the wanted identifier
``id_grant``       in     1      Identifier granted, one cycle
``id_value``       in     32     Granted identifier, valid with ``id_grant``
``cfg_enable``     in     1      Slice accepts new packets
``stall``          in     1      Droop stall
``sts_packet``     out    1      One cycle per packet accepted whole
``sts_fragment``   out    1      One cycle per fragment or uncut packet sent
``sts_drop``       out    1      One cycle per packet dropped
``sts_cause``      out    2      Reason of the drop, valid with ``sts_drop``
``scan_en``        in     1      Scan shift enable
``scan_in``        in     20     Scan chain inputs
``scan_out``       out    20     Scan chain outputs
=================  =====  =====  ==================================================

In the RTL ``scan_out`` is driven low and ``scan_in`` is unused. The chains
are stitched after placement.

2.2 frag_top
------------

The ports of the top are listed in the table below by die edge. S stands for
``SLICES``. Lane s of each ``enc_*`` bus belongs to slice s (for example
``enc_data[128*s+127:128*s]``), and lane p of each ``mac_*`` bus to MAC port p.

===================  =====  ==========  ======  =========================================
Port                 Dir    Width       Edge    Function
===================  =====  ==========  ======  =========================================
``clk``              in     1           north   Core clock
``rst_n``            in     1           north   Core reset, asynchronous, active low
``enc_valid``        in     S           north   Packet stream from encapsulation, per slice
``enc_ready``        out    S           north
``enc_data``         in     128 S       north
``enc_desc``         in     64 S        north
``enc_bytes``        in     4 S         north
``enc_last``         in     S           north
``scan_in``          in     20 S + 88   north   Scan chain inputs, slices' first
``mac_valid``        out    2           south   Fragment streams to the two MACs
``mac_ready``        in     2           south
``mac_data``         out    1024        south   512 bits per port
``mac_keep``         out    128         south   64 byte enables per port
``mac_last``         out    2           south
``scan_out``         out    20 S + 88   south   Scan chain outputs
``axi_rst_n``        in     1           west    AXI reset, asynchronous, active low
``axi_phase``        out    1           west    High in core cycles that end on an AXI edge
``scan_en``          in     1           west    Scan shift enable
``s_axi_awvalid``    in     1           west    AXI4-Lite write address
``s_axi_awready``    out    1           west
``s_axi_awaddr``     in     12          west
``s_axi_wvalid``     in     1           west    AXI4-Lite write data
``s_axi_wready``     out    1           west
``s_axi_wdata``      in     32          west
``s_axi_wstrb``      in     4           west
``s_axi_bvalid``     out    1           west    AXI4-Lite write response
``s_axi_bready``     in     1           west
``s_axi_bresp``      out    2           west
``s_axi_arvalid``    in     1           west    AXI4-Lite read address
``s_axi_arready``    out    1           west
``s_axi_araddr``     in     12          west
``s_axi_rvalid``     out    1           west    AXI4-Lite read data
``s_axi_rready``     in     1           west
``s_axi_rdata``      out    32          west
``s_axi_rresp``      out    2           west
===================  =====  ==========  ======  =========================================

The slices with index below ``(S+1)/2`` (integer division) lie west of the
sensor and feed MAC port 0, the others feed MAC port 1: 4 and 4 slices at
S = 8, 4 and 3 at S = 7, 3 and 3 at S = 6.

3 Packets
=========

3.1 Descriptor
--------------

``in_desc`` is read in the cycle in which the first word of a packet is
accepted. Its fields are listed in the table below. All offsets count bytes
from the start of the frame.

=======  ===================  ===============================================
Bits     Field                Meaning
=======  ===================  ===============================================
5:0      ``outer_l3_off``     Offset of the outer IP header, even, at most 32
6        ``outer_ipv6``       Outer header is IPv6 (0: IPv4)
7        reserved             Must be 0
15:8     ``inner_l3_off``     Offset of the inner IP header, even
23:16    ``inner_l4_off``     Offset of the inner TCP or UDP header, even
24       ``inner_ipv6``       Inner header is IPv6 (0: IPv4)
26:25    ``l4_kind``          0 no checksum, 1 TCP, 2 UDP, 3 reserved
31:27    ``dest``             Destination index for the identifier, 0 to 31
45:32    ``mtu``              Path MTU in bytes (IP packet size)
63:46    reserved             Must be 0
=======  ===================  ===============================================

3.2 Checks on a packet
----------------------

A frame of more than 1,024 words (16,384 bytes) is too long. The slice
accepts and discards its words through the last one, and counts a drop with
cause 2. The ring can always hold one frame of 1,024 words, so such a frame
never blocks the slice.

The table below lists the checks that make a packet malformed. A malformed
packet is accepted whole and dropped, and counted as a drop with cause 0.
Here ``len`` is the frame length in bytes, ``o`` is ``outer_l3_off``,
``hlen`` is the outer IP header length (``4 * IHL`` for IPv4, 40 for IPv6)
and ``c`` is the offset of the inner checksum field (``inner_l4_off`` + 16
for TCP, + 6 for UDP).

==  ==============================================================================
#   The packet is malformed when
==  ==============================================================================
1   a reserved bit of the descriptor is set, or ``l4_kind`` is 3
2   ``outer_l3_off`` is odd or above 32, or ``inner_l3_off`` or ``inner_l4_off`` is odd
3   ``mtu`` is below 576 (IPv4) or 1,280 (IPv6), or above 9,216
4   the version field of the outer header is not 4 (IPv4) or 6 (IPv6) as the descriptor says
5   IPv4 only: IHL is below 5
6   ``len`` differs from ``o`` + total length (IPv4) or ``o`` + 40 + payload length (IPv6)
7   IPv4 only: the more-fragments flag is set or the fragment offset is not zero
8   ``l4_kind`` is 1 or 2 and ``inner_l4_off`` is below ``inner_l3_off`` + 20 (inner IPv4) or + 40 (inner IPv6)
9   ``l4_kind`` is 1 and ``inner_l4_off`` + 18 exceeds ``len``, or ``l4_kind`` is 2 and ``inner_l4_off`` + 8 exceeds ``len``
10  ``l4_kind`` is 1 or 2 and the checksum field of section 3.3 lies in the outer IP header (``o`` <= ``c`` < ``o + hlen``)
==  ==============================================================================

Check 6 fails for any frame shorter than ``o + hlen``, because the length
field is then not fully present or cannot match. The checks apply to a frame
of at most 1,024 words. The inner IPv4 header is taken to have no options
for the pseudo-header (its addresses at ``inner_l3_off`` + 12 and + 16).
Check 10 applies to every packet, cut or not, because the outer header and
its checksum are taken as they arrived and would not cover a checksum
written into them.

An IPv4 packet whose total length exceeds ``mtu`` and whose don't-fragment
flag is set is dropped and counted with cause 1. Causes are listed below.

=============  ======================================================
``sts_cause``  Reason
=============  ======================================================
0              Malformed (section 3.2 table)
1              Don't-fragment flag set on a packet that needs a cut
2              Frame longer than 1,024 words
=============  ======================================================

A malformed packet is counted with cause 0 only, even when it also needs a
cut with the don't-fragment flag set.

3.3 Inner checksum
------------------

For ``l4_kind`` 1 (TCP) or 2 (UDP) the slice computes the inner checksum and
writes it into the checksum field at ``inner_l4_off`` + 16 (TCP) or
``inner_l4_off`` + 6 (UDP). The checksum is the ones' complement of the ones'
complement sum of 16-bit words over:

- the pseudo-header: the inner source and destination addresses (8 bytes from
  ``inner_l3_off`` + 12 for IPv4, 32 bytes from ``inner_l3_off`` + 8 for
  IPv6), the protocol (6 for TCP, 17 for UDP) and the L4 length
  ``len - inner_l4_off``,
- the bytes from ``inner_l4_off`` to the end of the frame, with the checksum
  field taken as zero and an odd last byte padded with a zero byte.

A UDP result of 0 is sent as 0xFFFF. With ``l4_kind`` 0 no byte is changed.
The incoming value of the checksum field is ignored.

3.4 Cut or not
--------------

Let ``L`` be the outer IP packet length (``len - o``). A packet with
``L <= mtu`` is sent unchanged as one frame, apart from the inner checksum.
It needs no identifier.

A longer packet is cut into ``N`` fragments, each a complete frame. With
``ins`` = 0 for IPv4 and 8 for IPv6, the payload per fragment is
``P = 8 * floor((mtu - hlen - ins) / 8)``, the unfragmentable part is the
first ``o + hlen`` bytes, the fragmentable payload is ``D = L - hlen`` bytes,
``N = ceil(D / P)``, and fragment k (from 0) carries payload bytes
``k * P`` to ``min((k+1) * P, D) - 1``.

Fragment k is built as follows:

- Bytes 0 to ``o - 1`` (the link header) are copied from the packet.
- IPv4: the outer header (with its options) is copied with the total length
  set to ``hlen + payload``, the identification set to bits 15:0 of the
  packet's identifier, the more-fragments flag set on every fragment but the
  last, the fragment offset set to ``k * P / 8``, the reserved flag and the
  don't-fragment flag (0) copied, and the header checksum computed afresh
  over the new header. Every fragment carries the whole outer header, so the
  outer IPv4 header of a packet that is cut may hold only options whose
  copied flag is set (RFC 791, section 3.1).
- IPv6: the 40-byte header is copied with the payload length set to
  ``8 + payload`` and the next header set to 44, followed by an 8-byte
  fragment header: next header (the packet's own), 0, offset
  ``k * P / 8`` in bits 15:3 with the M flag in bit 0, and the 32-bit
  identifier. A packet that is cut must have no Hop-by-Hop, Routing or
  Destination Options header after its outer IPv6 header (RFC 8200, section
  4.5), since the slice fragments every extension header as payload.
- The payload follows directly.

The inner checksum lies within fragment 0 for every packet that passes the
checks, because ``P`` is at least 504 bytes and the inner offsets are at most
255. The payload of fragment k starts at byte ``o + hlen + k * P`` of the
packet and at byte ``o + hlen + ins`` of the fragment, so its shift is a
multiple of 8 bytes. The 9,000-byte IPv4 packet behind a 14-byte header at an
MTU of 1,500 gives ``P = 1,480`` and seven fragments, six of 1,514 bytes
(95 words) and one of 134 bytes (9 words), 579 words in all.

3.5 Identifiers
---------------

A packet that is cut needs one identifier from the allocator. The slice
raises ``id_req`` with ``id_dest`` set to the descriptor's ``dest`` as soon as
the outer length field shows that a cut is needed, and keeps both unchanged
until ``id_grant``. It needs identifiers for at most two packets at once (the
packet being sent and the next one), and requests them in packet order. A
slice ignores ``id_grant`` while ``id_req`` is low. The first fragment of a
cut packet is not sent before its identifier is granted. A packet that is
dropped may take one identifier of its destination, which is then unused.

4 Slice behaviour
=================

4.1 Order and rate
------------------

Packets leave a slice in the order in which they arrived, fragments in order
of k, and words in order. Dropped packets leave nothing. A slice accepts a
word in every cycle and emits a word in every cycle, so with ``out_ready``
held high and no stall:

- back-to-back uncut packets of up to 1,514 bytes are accepted with
  ``in_ready`` high in every cycle (136 Gb/s in),
- packets that are cut are sent with a word in every cycle, with no gap
  between fragments or between packets, as long as the input keeps the ring
  supplied (136 Gb/s out).

A packet is sent only after its last word is accepted (store and forward).
When a packet needs more output words than input words, ``in_ready`` falls
while the ring is full.

4.2 Latency
-----------

The first-word latency is the number of cycles from the cycle in which the
last word of a packet is accepted to the cycle in which the first word of
that packet (fragment 0) is first offered on ``out_valid``. With the slice
otherwise idle, its identifier already granted, ``out_ready`` high and no
stall, it is at most 11 cycles. A 9,000-byte IPv4 packet at an MTU of 1,500
is sent whole, last fragment word accepted, within 590 cycles of its last
input word.

4.3 Ring
--------

The ring holds 1,024 words of 16 bytes in four single-port banks of 256
words. Word address a lies in bank a mod 4 at row a / 4. The reader has
priority over the writer on a bank. A write that meets a read on its bank is
kept in that bank's holding register and written in the next cycle in which
the bank is not read. If the holding register of the bank is still occupied
when the writer returns to it, ``in_ready`` falls for that cycle. A read of a
word that is still in a holding register returns the held word. None of this
is visible at the ports except through ``in_ready``.

4.4 Identifier port
-------------------

``id_req`` and ``id_dest`` come from registers. After a grant, ``id_req`` is
low or shows the next wanted identifier in the cycle after next, and the
allocator never grants the same slice in two consecutive cycles. The
identifiers are used in the order in which they are granted.

4.5 Enable
----------

With ``cfg_enable`` low a slice accepts no first word of a packet
(``in_ready`` stays low between packets). A packet that has started is
accepted through its last word, and packets in the ring are sent. A cleared
enable bit refuses first words from the third core edge after the write's
edge (section 5.5).

4.6 Status
----------

``sts_packet`` pulses once for each packet, dropped or not, no later than 16
cycles after its last word is accepted. ``sts_fragment`` pulses once for
each frame sent, in the cycle after its ``out_last`` transfer. ``sts_drop``
pulses once for each dropped packet, with ``sts_cause``, no later than 16
cycles after its last word is accepted.

4.7 Droop stall
---------------

``stall`` is registered in the slice. Counted from the rising edge at which
the top's alert register takes the sensor's ``alert`` (edge 1), the slice's
stall register takes it at edge 2 and ``out_valid`` is low from edge 3 on,
inside a packet too, until ``stall`` has been low for two edges. A word that
was offered and not taken before the stall is offered again, unchanged,
after it. Input is still accepted while the ring has room.

4.8 Reset
---------

While ``rst_n`` is low, ``in_ready``, ``out_valid``, ``id_req`` and the
``sts_*`` outputs are low. After it rises the slice is empty and idle, the
next word accepted is the first word of a packet, and ``in_ready`` may rise
in the first cycle after reset.

5 Top behaviour
===============

5.1 Frame buffers and merge
---------------------------

Every slice's ``out_`` stream ends in a frame buffer of its own inside the
top. The buffer holds 256 rows of 512 bits (16 KB) in two single-port SRAMs
and keeps the frames that its slice has sent until the merge of its MAC port
takes them. Word k of a frame goes to row k / 4 of that frame, in lane k mod
4 (lane 0 in bits 127:0), and every frame starts on a new row, so beat k of
a frame on the MAC stream is row k of the frame. Lanes of a frame's last row
beyond its last word are zero.

Words are collected in a row register. A row is complete when it holds four
words or the frame's last word, and it then waits in a staging register of
one row until the SRAMs take it. A row is written in any cycle in which the
buffer is not read. A read that is due gives its cycle to the write when the
staging register is occupied and the row register completes another row,
unless another buffer of the same port is holding its slice. Hence the read
of a frame holds its own slice only while the port is saturated.
``out_ready`` comes from a register and is low only in cycles in which the
buffer cannot take a word: the row and staging registers are both occupied,
and the row cannot be written in that cycle because the SRAMs are full or
hold 16 frames or because a due read keeps its cycle under the rule above.

A frame is ready to leave only once its last row is in the SRAMs. Each MAC
port takes one frame at a time from the buffers of its slices, chosen in
round-robin order among the buffers with a frame ready, starting after the
buffer that sent the last frame. It never interleaves two frames. Frames of
one slice leave in the order in which the slice sent them. The order of
frames of different slices on a port is free, and the bench checks order
only within each slice.

Each 512-bit beat carries one row. ``mac_keep`` has one bit per byte and is
all ones except on the beat with ``mac_last``, where it covers exactly the
valid bytes of the frame. Bytes not covered by ``mac_keep`` are zero.
``mac_valid`` may fall between two beats of a frame, unless ``CONFIG`` bit 9
is set in release 2.1 (section 5.7). The read of a frame gives up one cycle
for each row that its slice completes while it is read (one in four for long
frames). The MACs must therefore accept a gap inside a frame. ``mac_ready``
drives only the port's output stage, which holds a few beats so that the
SRAM reads can run ahead of it.

The rates of a port are listed in the table below, with ``mac_ready`` high
and no stall.

=================================================  ============================================
Traffic                                            Port rate
=================================================  ============================================
Four slices cutting packets at an MTU of 1,500     at least 400 Gb/s on each port (figures
(frames of at most 1,514 bytes)                    ``mac_gbps`` and ``mac1_gbps``)
One frame ready, its slice idle                    one beat in every cycle
One frame ready, its slice sending                 one cycle lost for each row the slice
                                                   completes (one in four for 95-word frames,
                                                   up to one in two for 2-word frames)
Four slices of uncut 9,014-byte frames             at least 400 Gb/s on each port (figures
(path MTU of 9,000 or more)                        ``mac_long_gbps`` and ``mac1_long_gbps``)
Three slices on a port (``SLICES`` = 7 or 6)       with ``CONFIG`` bit 9 clear no slice is
                                                   held (each sends 136 Gb/s, about 406 Gb/s
                                                   of 1,514-byte frames), with it set at least
                                                   95% of the bound of section 5.7 for three
                                                   frames, which is 348 Gb/s at an MTU of 1,500
                                                   and 330 Gb/s of uncut 9,014-byte frames
=================================================  ============================================

The rate of a port is counted as the bits of the frames that it sends
(``mac_keep`` bits times 8) over a window, times 1.0625 GHz over the window's
cycles. In the workload run every slice is offered back-to-back IPv4 packets
that are cut at an MTU of 1,500 and both MACs are always ready. The window
measures the steady state. It opens 8,000 cycles after every slice of the
port is first offered packets, and it lasts at least 20,000 cycles, during
which every slice of the port is offered packets without a break.

The slice's own latency targets (section 4.2) hold at the slice's ``out_``
port inside the top while its port is not saturated (at most two other
slices of the port sending): the first word of a packet within 11 cycles
and a 9,000-byte IPv4 packet at an MTU of 1,500 within 590 cycles of its
last input word. A saturated port holds its slices by their full buffers,
and each then sends at the port's share.

Seen at the top's ports, with the slice and its port otherwise idle, its
identifier granted and ``mac_ready`` high, the first beat of a packet's first
frame of W words is offered within W + 17 cycles of its last word at
``enc_``, and one cycle later for a south-row slice (odd index).

5.2 Identifier allocator
------------------------

The allocator holds 32 counters of 32 bits, one for each destination. Each
cycle it grants at most one request, in round-robin order over the slices
starting after the last slice granted, never granting the same slice in two
consecutive cycles. A grant returns the counter of the request's destination
and increments it (modulo 2^32). A grant reaches the slice on ``id_grant``
and ``id_value`` in the cycle after the allocator decides it.

An AXI write to a counter takes effect in exactly one core cycle. When it
meets a grant on the same counter in that cycle, the grant returns the value
before the write, and the counter then holds the written value, so the next
grant returns the written value. With some strobes clear, the bytes not
written take the value after the grant's increment. An AXI read of a counter
returns its value at one core edge between the read's address transfer and
its data transfer; which edge is free.

5.3 Alert and stall
-------------------

The sensor's ``alert`` is registered next to the sensor and drives the
``stall`` input of every slice. From the edge at which the sensor's output
changes, the stall reaches every slice's ``out_valid`` in three cycles, and
the target is four. The stall acts at the slices' ports only, so the merges
go on emptying the frame buffers. A rising edge of the registered alert is
counted in ``ALERT_COUNT`` and sets ``STATUS.alert_seen``.

5.4 Resets
----------

Each reset's minimum length is 8 cycles of ``clk`` (two for the
synchronizer, two for ``axi_clk`` to take the reset, and margin for every
pipeline and handshake that it clears).

======================  ==================================================================================
Reset                   Effect
======================  ==================================================================================
``rst_n`` alone         Clears the slices (packets in them are lost), the frame buffers (frames held in
                        them are lost, and none of their rows leaves after the reset), the merges (a frame
                        in progress is cut off without ``mac_last``), the allocator's counters, the
                        registers and status counters. It leaves the AXI slave's handshake state as it
                        is, so a request taken before a core reset still gets its response (a write that
                        the reset cut off before it acted is answered OKAY). ``enc_ready``, ``mac_valid``
                        and the AXI ready outputs are low while it acts. ``axi_clk`` passes every ``clk``
                        edge while it acts, so ``axi_phase`` is high
``axi_rst_n`` alone     Clears only the AXI slave's handshake state: an accepted address or data without its
                        response is dropped, and ``s_axi_bvalid`` and ``s_axi_rvalid`` fall. It acts at AXI
                        edges only, from the first at or after the third ``clk`` edge after ``axi_rst_n``
                        falls. A write whose address and data were both taken before the reset acts has
                        written its register, and only its response is dropped. The AXI ready outputs
                        are low while it acts. The core, its configuration and the frames in the frame
                        buffers run on
both                    The union of the two. An AXI reset that falls within a core reset still acts
======================  ==================================================================================

Because a core reset cuts off a frame on either stream, ``rst_n`` must be the
reset of the encapsulation stage's and the MACs' stream logic too, so that
both streams restart with the first word of a packet (design review case
from the second review, item 4). An access in the first cycle after a reset
ends is accepted normally. ``axi_clk`` rises at the edge at which the core
reset ends and at every second edge after it.

5.5 Clocks between the domains
------------------------------

``axi_clk`` rises at every second rising edge of ``clk``. A write command
from the AXI slave stays for two core cycles, and the core side acts on it
only in the cycle in which ``axi_phase`` is high, so exactly once. A write
acts at the AXI edge after the one at which its address and data are both
taken. Status that the core side makes is held in core registers that the
AXI side reads, so no core event can be missed by the slower clock.

5.6 MAC port counters
---------------------

From release 1.1 each MAC port has two 32-bit counters, read in the
registers of section 6. ``MAC_FRAMES`` of port p counts the core cycles in
which ``mac_valid[p]``, ``mac_ready[p]`` and ``mac_last[p]`` are all high,
which is one for each frame that the MAC takes. ``MAC_WAITS`` of port p
counts the core cycles in which ``mac_valid[p]`` is high and ``mac_ready[p]``
is low. Cycles in which the top itself has no beat for the MAC
(``mac_valid[p]`` low) are not counted. Both counters wrap at 2^32.

A read of either counter returns the count of every event in the core
cycles up to and including the one that ends at the ``axi_clk`` edge at
which the read's address is accepted, and of none after it.

``rst_n`` clears both counters of both ports, as it clears the status
counters. ``axi_rst_n`` alone leaves them as they are. A frame that a core
reset cuts off has no beat with ``mac_last`` and is not counted, and every
count is 0 after the reset in any case. While ``rst_n`` acts ``mac_valid`` is
low, so no wait is counted.

5.7 Continuous frames (release 2.1)
-----------------------------------

Release 2.1 adds ``CONFIG`` bit 9, ``continuous``, for MACs whose transmit
side cannot pause inside a frame. It is read and written as the other fields
of ``CONFIG``, in byte 1 (``s_axi_wstrb[1]``), and a read returns the value
last written. Only ``rst_n`` clears it (to 0); ``axi_rst_n`` alone leaves it
as it is, as it leaves the rest of ``CONFIG``. Releases before 2.1 read it as
0 and ignore a write to it.

With the bit clear the top behaves exactly as release 2.0. With it set, every
frame buffer acts as if another buffer of its port were always holding its
slice: a read that is due always keeps its cycle, so a row of the slice is
written only in cycles in which its buffer is not read, and the buffer's
``out_ready`` falls while the row and staging registers are both occupied
and the buffer is read. A frame is read only once it is whole in its buffer,
so ``mac_valid`` of a port stays high from the first beat of a frame to its
last, and is held with the beat while ``mac_ready`` is low, as section 1.1
requires. Gaps between frames remain. The bit changes no data, no order of
frames and no frame boundary.

A write to ``CONFIG`` acts at one core edge (section 5.5), at which the bit
takes its new value and reads back. The frame buffers take it one edge
later, and from the third core cycle after the write's edge every due read
keeps its cycle (set), or gives its cycle to a waiting row again as in
release 2.0 (clear). A frame whose read is in progress at that point keeps
every beat and its order; only the cycles without a beat change: after a set,
the gaps that its earlier rows took stay, and no later gap comes; after a
clear, gaps may come from that point on. ``mac_valid`` follows the read by
three cycles while the output stage holds no beat.

The rate cost: while a buffer is read, its slice passes at most the two rows
of its row and staging registers, and is then held. A port whose four slices
each send uncut 9,014-byte frames (141 rows, 564 words) needs at least
141 + (564 - 8) = 697 cycles for four frames, which bounds it at
4 x 9,014 x 8 bit / 697 cycles x 1.0625 GHz = 440 Gb/s (release 2.0: 479 Gb/s
with gaps, section 2 of the derivative's plan). At an MTU of 1,500 (frames of
at most 1,514 bytes, 24 rows, 95 words) the bound is 24 + 87 = 111 cycles for
four frames, 464 Gb/s. The ECO plan (ECO 2, continuous frames) gives the
measured rates. The target with the bit set is at least 400 Gb/s on each port
in both cases.

6 Registers
===========

The registers are 32 bits wide at word-aligned byte addresses. Address bits
1:0 are ignored, so an unaligned address selects the register of its word.
Byte strobes are honoured on writable fields. A read of an unlisted address
returns 0, and a write to it or to a read-only field is ignored. Bits
outside the listed fields read 0, and writes to them are ignored. Every
response is OKAY (``bresp`` and ``rresp`` 0). The slave takes one write
(address and data, in either order or together) and one read at a time, and
a read and a write may be in progress together. ``bvalid`` rises at the AXI
edge at which a write's address and data are both taken, and ``rvalid`` at
the AXI edge after the one that takes a read's address. A read and a write
of one register taken at one edge return the value before the write.

====================  =======  ======  ===========  =============================================
Name                  Offset   Access  Reset        Fields
====================  =======  ======  ===========  =============================================
``VERSION``           0x000    RO      see below    Design code and version: 0x46520100 in release
                                                    1.0, 0x46520101 in release 1.1, 0x46520200 in
                                                    release 2.0, 0x46520201 in release 2.1
``CONFIG``            0x004    RW      see below    7:0 slice enable (1 per slice, reset ones for
                                                    existing slices), 8 sensor enable (reset 1),
                                                    9 continuous frames (from release 2.1, reset 0,
                                                    section 5.7), 15:12 droop trim (reset 8)
``STATUS``            0x008    RO/W1C  0            0 alert (live, RO), 1 alert_seen (W1C),
                                                    2 temp_valid_seen (W1C)
``SENSOR``            0x00C    RO      0            5:0 droop code, 25:16 last valid temperature code
``ALERT_COUNT``       0x010    RO      0            Rising edges of the registered alert
``MAC_FRAMES``        0x020    RO      0            Port p at 0x020 + 8 p: frames taken by the MAC
                                                    (section 5.6), from release 1.1. Cleared by
                                                    ``rst_n`` only
``MAC_WAITS``         0x024    RO      0            Port p at 0x024 + 8 p: core cycles with a beat
                                                    held back by the MAC (section 5.6), from
                                                    release 1.1. Cleared by ``rst_n`` only
``SLICE_PACKETS``     0x100    RO      0            Slice s at 0x100 + 16 s: packets accepted
``SLICE_FRAGMENTS``   0x104    RO      0            Slice s at 0x104 + 16 s: frames sent
``SLICE_DROPS``       0x108    RO      0            Slice s at 0x108 + 16 s: packets dropped
``SLICE_CAUSES``      0x10C    W1C     0            Slice s at 0x10C + 16 s: bit c set by a drop with cause c
``ID_COUNTER``        0x200    RW      0            Destination d at 0x200 + 4 d: next identifier
====================  =======  ======  ===========  =============================================

Counters wrap at 2^32. The slice enable bits of slices that are not built
read 0 and cannot be set. A read of a slice counter returns every pulse of
its slice's ``sts_`` outputs up to and including the core cycle that ends at
the ``axi_clk`` edge at which the read's address is accepted, as section 5.6
counts MAC events.

7 Sensor
========

``droop_temp_sensor`` is a black box on ``clk`` with its own 0.7 V supply
``VDDA``. Its pins are listed below.

===============  =====  =====  =================================================
Pin              Dir    Width  Function
===============  =====  =====  =================================================
``clk``          in     1      Clock
``enable``       in     1      Enable (``CONFIG`` bit 8)
``trim``         in     4      Droop threshold trim (``CONFIG`` bits 15:12)
``alert``        out    1      Supply droop below threshold
``droop``        out    6      Droop code
``temp``         out    10     Temperature code, valid with ``temp_valid``
``temp_valid``   out    1      One cycle when a new temperature code is ready
===============  =====  =====  =================================================

Outputs switch 180 ps after the rising edge of ``clk``. Inputs need 90 ps of
setup and 25 ps of hold.
