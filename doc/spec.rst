.. ----------------------------------------------------------------------
.. spec.rst
.. Design specification, floorplan and clocking plan
.. ----------------------------------------------------------------------

====================================
mollendo-frag design specification
====================================

mollendo-frag is the IP fragmentation subsystem at the tunnel egress of a
2x400GbE DPU, ahead of its two MACs. It is built in ASAP7 for 1.0625 GHz at
the slow corner (SS, 0.63 V, 100 C) as ``SLICES`` copies of one hardened slice,
``frag_slice``, and a top, ``frag_top``. The ports, packet format, registers
and reset behaviour are given in *mollendo-frag interface specification*. This
document gives the structure behind them, the floorplan, the clocks and the
budgets. The layout of each level is detailed in *frag_slice layout* and
*frag_top layout*.

1 Overview
==========

1.1 Size
--------

The table below gives the planned size, against which the sign-off
configuration's ``cells`` values are set at twice the estimate (the size check
then allows 1.5 times those values, 78,000 and 108,000 cells).

===================  ==============  ======================================
Item                 Planned         Note
===================  ==============  ======================================
``frag_slice``       26,000 cells    plus four ``fakeram_256x128``
``frag_top``         36,000 cells    16,000 of its own logic and about
                                     20,000 of frame buffers, plus sixteen
                                     ``fakeram7_64x256`` and the sensor
``SLICES``           8               6 to 8 allowed, set after synthesis
Subsystem            244,000 cells   48 SRAM macros
===================  ==============  ======================================

The first synthesis gave 18,366 cells in a slice and 18,103 in the top,
165,000 in all, so ``SLICES`` stays at its largest value, 8 (run top_00).
With the frame buffers of revision 2 the top synthesizes to 56,124 cells
(run top_10), and to 56,041 without full adder cells (run top_11).

1.2 Names
---------

The clocks are ``clk`` (0.941 ns) and ``axi_clk`` (1.882 ns, generated at the
divider's clock gate). The modes are ``func`` and ``shift`` (``clk`` at
10 ns). Setup is closed at SS with maximum RC, hold at FF with minimum RC, and
power is taken at TT.

2 Slice
=======

2.1 Data flow
-------------

A slice is a store-and-forward unit, because the inner checksum is known only
after the last word and is patched into the first fragment. Its units are
listed in data-flow order in the table below.

==================  ==============================================================
Unit                Function
==================  ==============================================================
``frag_ingress``    Port registers, input queue, descriptor and header checks,
                    word count, identifier request, packet record
``frag_csum``       Masked ones'-complement adder tree, pseudo-header, fold
``frag_ring``       Four SRAM banks, write holding registers, reader priority,
                    read data register after the bank select
``frag_plan``       Fragment sequence, per-fragment header fields, IPv4 header
                    checksum, IPv6 fragment header
``frag_align``      Two-position byte shift, header and payload merge, patches
``frag_egress``     Output register and skid, droop stall, status pulses
==================  ==============================================================

The micro-architecture of each unit is described in *frag_slice
micro-architecture*.

2.2 Ring
--------

The ring holds 1,024 words of 16 bytes, so one frame of the largest allowed
size (16,384 bytes) always fits and a longer frame is discarded as it arrives
instead of blocking the slice. Word address a lies in bank a mod 4 at row a / 4,
so a sequential writer or reader visits each bank once in four cycles. The
reader has priority. A write that meets a read waits in its bank's holding
register, and the writer returns to that bank four cycles later, so one
holding register per bank is enough for sequential streams.

2.3 Rate and latency
--------------------

A slice takes one word and gives one word in every cycle, 128 bits at
1.0625 GHz or 136 Gb/s each way. Fragment headers are built from a template
that is captured while fragment 0 is read, so only payload is read for later
fragments. The payload shift is a multiple of 8 bytes (interface specification
section 3.4), so the rotator has two positions.

The 9,000-byte IPv4 example at an MTU of 1,500 leaves as 579 words. The limit
of 590 cycles from its last input word therefore leaves 11 cycles of
first-word latency and no gap between fragments.

3 Top
=====

3.1 Units
---------

The top's units are listed in the table below.

===================  ================================================================
Unit                 Function
===================  ================================================================
``frag_idalloc``     32 counters of 32 bits, round robin over the slices, one grant
                     per cycle
``frag_framebuf``    One per slice between its ``out_`` port and its merge, 64 rows
                     of 512 bits in two ``fakeram7_64x256``, frame records
``frag_merge``       Two instances, frame-by-frame round robin over the frame
                     buffers of a port, credit-fed output stage of four beats
``frag_regs``        AXI4-Lite slave on ``axi_clk``, registers on ``clk``
``frag_alert``       Sensor alert register, stall to every slice
``frag_clkdiv``      Clock gate divider for ``axi_clk``, ``axi_phase``
``frag_reset_sync``  One per reset, two flops on ``clk``
===================  ================================================================

A cut packet gives at least two fragments and 9 output words, so a slice
needs an identifier at most once in 9 cycles. Round robin over eight slices
serves each at least once in 8 cycles, so one grant per cycle is enough.

3.2 Frame buffer
----------------

Each buffer holds two ``fakeram7_64x256`` side by side behind the wrapper
``frag_sram_wide``. Both take the same address, enable and write enable, the
low macro holds lanes 0 and 1 (bits 255 to 0) of a row and the high macro
lanes 2 and 3, so the pair is 64 rows of 512 bits. A macro has one port, so a
buffer is read or written in a cycle, never both.

Words enter a row register of four lanes, word k of a frame in lane k mod 4,
and every frame starts a new row. A row is complete at its fourth word or at
the frame's last word. A lane loads whenever ``out_ready`` is high, since the
lane is then free, so its load enable comes from registers only. Lanes past a
frame's last word keep stale words, which the read row register clears. A
complete row moves to one staging row register and waits there for the
SRAMs, whose write data come straight from it.

The operation of each cycle is chosen from registers of the buffer, as the
table below lists. The buffer registers the merge's next grant and credit
itself, and a read is due when it holds the grant and a credit and at least
one row. Room means fewer than 64 rows held and, for a frame's last row,
fewer than 16 records. The read keeps its cycle when the frame being read is
complete in the SRAMs, which is when the oldest record exists, and another
buffer of the port holds its slice. No operation takes place otherwise.

===================  ==============  ========  ==========  ==========
Staging row          Row register    Read due  Read keeps  Operation
===================  ==============  ========  ==========  ==========
occupied, room       complete        no        any         write
occupied, room       complete        yes       no          write
occupied, room       complete        yes       yes         read
occupied, room       not complete    no        any         write
occupied, room       not complete    yes       any         read
empty, or no room    any             yes       any         read
===================  ==============  ========  ==========  ==========

A row that would otherwise hold the slice is thus written before the read,
and the read of a frame holds its own slice only while the port is
saturated. The other buffers of the port then hold their slices already, and
a read that gave its cycles to its own slice's rows would keep them waiting
longer. Each buffer sends its merge a registered flag that it holds its
slice. The merge returns to each buffer a register with the OR of the other
buffers' flags, and the buffer registers it once more before the operation
choice uses it, so the choice sees the slices as they were held two cycles
before.

``out_ready`` comes from a register that is set one edge ahead and is exact.
Apart from reset and the first cycle after it, it is low only in a cycle in
which the row register holds a complete row that cannot move on, because the
staging row is occupied and is not written. That
is the case when there is no room, or when a due read keeps its cycle. The
register therefore takes the merge's next grant and credit, which enter its
last gate, and the merge's flag register, whose value the operation choice
uses in the next cycle. Both registers become occupied in two ways, a row
moving on while the slice ends another, or the staging row staying. The two
are formed apart, which keeps the staging row's load enable off the path,
since that net reaches every clock gate of the staging row. The flag to the
merge is a register of its own, so the ready register drives only the slice
and the lane loads.

A record is pushed into a queue of 16 when a frame's last row is written. It
holds the SRAM address of that row and the byte count of the row (1 to 64,
0 standing for 64). A read recognizes the frame's last row as the row at the
address of the oldest record once that record exists. The oldest record's
address is copied into a register of its own, and the test itself is a
register, set from the next read address and the next oldest address. The
counts of rows and records keep registered flags as well (not empty, one
short of full, one record), so the compares lie off the paths of the
operation choice and of the ready. The same test serves a frame longer than
the buffer, whose record appears while it is read. A buffer offers a frame to
its merge from a register, set when it holds a record, or when its SRAMs hold
64 rows with no record, which is a frame longer than the buffer. The read of
such a frame waits whenever it has caught up with the writes. A buffer also
tells its merge, from its own registers, when its next read would be of a
frame's last row and no write would take the cycle.

A read row register sits next to the macros. It takes the SRAM output in the
cycle after the read, with the lanes past a frame's last word masked to zero,
and it loads zero once more after its last valid row and throughout reset.
With the row go a valid bit, the last flag and the byte count of a last row,
all zero when no row is valid. The merge therefore combines the rows of its
buffers with an OR and needs no wide select.

3.3 Merge
---------

The merge holds a one-hot grant register that stays on one buffer for a
whole frame. It chooses among the buffers with a frame ready in round-robin
order, starting after the buffer of the last frame. The buffer of the next
frame is chosen a frame ahead in a second register, among the ready buffers
other than the granted one. When the granted buffer has its last row
readable and the port has a credit, the buffer reads that row and the grant
moves to the chosen buffer at the next edge, so the next frame is read in the
following cycle. The merge forms this handover from its own grant and credit
registers and the buffer's flag. The buffer just left is not chosen in that
cycle, since its ready still counts the frame that ends. Each buffer receives
the AND of its next grant and the next credit on one wire and registers it
next to its SRAMs, so the SRAM controls come from registers of the buffer
alone.

The output stage holds four beats, the output register and a store of three.
A credit allows one SRAM read in the next cycle and reserves one of the four
slots for it. A slot is freed when its beat leaves, or two cycles after the
credit when no row arrived, because the buffer gave the cycle to a write.
Since at most all four slots are reserved, a leaving beat always frees one,
and the next credit is the OR of a slot free by the merge's registers and a
leaving beat. ``mac_ready`` therefore meets the credit in its last gate. A
read reaches the store four edges after the credit that allowed it (credit,
SRAM, read row register, store), so four slots carry one beat in every cycle
while ``mac_ready`` is high.

Every arriving beat is written to the store. The output register takes the
oldest stored beat, or the arriving beat itself when none is stored, and
forms ``mac_keep`` from the last flag and the byte count. The source is
picked by a one-hot register, with a copy for each lane of 128 bits and one
for the byte enables, which keeps the fanout of each select small.
``mac_ready`` drives the output register's load, the store's read pointer and
counts and the credit count, and through the next credit the buffers' read
and ready registers. It never reaches an SRAM control in the same cycle, and
no top input port has a combinational path to an SRAM pin.

With its slice sending one word in every cycle, a buffer writes one row in
every four cycles. A read that gives way to those writes takes about 32
cycles for a 1,514-byte frame of 24 rows, which would hold a saturated port
of four slices at about 400 Gb/s. While the port is saturated the reads keep
their cycles instead. The rates in the table below were measured in a
standalone bench of four buffers and one merge (Verilator, not kept in the
repository). Its slices offer a word in every cycle in which they are not
held, and its MAC is always ready. Each rate counts the ``mac_keep`` bytes
over 40,000 cycles, starting after every buffer has held its slice and has
been full, or at cycle 10,000 where no slice is held.

==============================================  ======  ==========  ================
Traffic                                         Slices  Port rate   Words per cycle
                                                                    of each slice
==============================================  ======  ==========  ================
9,000-byte packets cut at an MTU of 1,500,      4       444.5 Gb/s  0.821
slices started together
The same, slices started 100 cycles apart       4       450.1 Gb/s  0.832
1,514-byte frames                               4       443.8 Gb/s  0.819
9,000-byte packets cut at an MTU of 1,500       3       406.0 Gb/s  1 (never held)
9,000-byte packets cut at an MTU of 1,500       1       135.3 Gb/s  1 (never held)
Uncut 9,014-byte frames                         4       252.4 Gb/s  0.462 to 0.465
60-byte frames (one row)                        4       510.0 Gb/s  1 (never held)
20-byte frames (two words)                      4       170.0 Gb/s  0.5
==============================================  ======  ==========  ================

Over start offsets of 0, 47, 97, 100, 113 and 401 cycles between the slices
the workload rate lay between 444.5 and 450.3 Gb/s, and over a window of
200,000 cycles it stayed at 444.5 and 450.1 Gb/s. A port of three slices
(``SLICES`` = 7 or 6) is limited by its slices (design review R10), and so is
a frame longer than the buffer (design review R11). A port of four with at
most three slices sending holds none of them. Runs with random frame lengths,
random pauses of the slices and ``mac_ready`` low in 5 to 30% of the cycles,
with four and with three buffers, and a pause of 15 cycles at each of words
250 to 266 of a first uncut 9,014-byte frame, with one slice sending and with
four, delivered every frame intact and in order. In every cycle of every run
the bench compared ``out_ready`` with the row register's state and found it
exact.

A read that gives way to a write leaves the output stage one beat short, so
``mac_valid`` falls for a cycle inside a frame whose slice is sending while
the frame is read. It falls as well while a frame longer than the buffer
waits for rows that its slice has not yet sent. The interface specification
(section 5.1) allows both, and the output stage is not sized to cover them.
In the workload run with the slices started together, 1,442 of 1,613 frames
had such a gap, 6,803 cycles in all.

3.4 Register count
------------------

The registers of the frame buffers and merges, counted from the RTL, are
listed in the table below. Every data register loads under an enable, so
synthesis gives it a clock gate.

===============================  ==========  ======================================
Registers                        Flops       Note
===============================  ==========  ======================================
Row register                     522         four lanes, lane, complete, last, bytes
Staging row                      520         row, valid, last, bytes
Read row register                532         row, valid, last, bytes, pending read
Frame records                    192         16 of 12 bits
Pointers and counts              49          addresses, rows, records, oldest record
                                             end, five count flags, last-row test,
                                             frame ready, ``out_ready``, holding
                                             flag, read and others' flag registers
One frame buffer                 1,815
Eight frame buffers              14,520
Output register and store        2,135       four beats of 512 data bits
Selection, credit and pointers   51          with five copies of the source pick
                                             and the others' flags
One merge of four buffers        2,186
===============================  ==========  ======================================

The synthesis of the top (``make frag_top-synth`` into the build folder of
this revision) keeps 1,815 flops and 150 clock gates in each buffer and 2,185
flops in each merge of four, where one bit of the register of the last
frame's buffer is never read.
A buffer takes 724.0 um2 of standard cells besides its two macros (3,034.8
um2). The whole top gives 56,124 cells, 21,254 of them registers, and 34,811
um2.

3.5 Read-path timing
--------------------

The read path is budgeted at SS against the period of 941 ps. The SRAM's
clock-to-output time of 218 ps counts with 10% added for its typical-only
view. Each pair of macros lies in the spine next to its slice's ``out_``
pins, with its pin edges facing a gap of about 30 um that holds the buffer's
registers. Each merge's output stage lies in the middle channel of its half,
so a read row register is 90 to 110 um from its merge, plus up to 50 um
across the spine. The rows of the north and south buffers of a column are
combined before the wires leave the column, so 512 wires per column reach
the merge. A wire of 160 um on M4 or M5 adds about 35 ps by the platform's
layer figures (about 20 ohm and 0.18 fF per um), so 80 ps is allowed for it
with its driver. Flops are taken at 100 ps from clock to output and 30 ps of
setup. The estimates are listed in the table below.

=========================================================  ========  =========
Path                                                       Estimate  Margin
=========================================================  ========  =========
SRAM output, lane mask, read row register                  300 ps    640 ps
Read row register, two ORs, 160 um, store or output        350 ps    590 ps
Read register, choice, address, SRAM                       360 ps    580 ps
Last-row flag, 160 um, next grant, 160 um, ready register  560 ps    380 ps
``mac_ready``, next credit, 160 um, ready register         630 ps    310 ps
Holding flag, 160 um, OR, merge's flag register            250 ps    690 ps
=========================================================  ========  =========

The SRAM path counts 240 ps of clock to output, 30 ps for the mask gate and
the setup. The row path counts 140 ps for the column OR, the port OR and the
select of the output register. The SRAM control path counts 150 ps for the
choice of the operation, 60 ps for the address select and its fanout to both
macros, and the SRAM's setup of 50 ps. The last-row flag counts 80 ps for
the readable test on the registered last-row test, 120 ps for the handover
and the next grant, 30 ps for the AND with the next credit, and 40 ps for the
ready register's last gate. ``mac_ready`` arrives 425 ps into the cycle and
passes 50 ps of gates to the next credit and the AND with the next grant,
one wire and the ready register's last gate. It has no path into the SRAMs.

The synthesis estimate of the layout (the run of section 3.4) meets the clock
with 0 ps to spare, with its latest path in the register block. In its
timing without buffers, the latest path into a buffer's ready register ends
29 ps late and does not pass the staging row's load enable. The latest paths
of that timing run from ``mac_ready`` to the merges' output source picks
(251 ps late), whose buffering the estimate counts.

3.6 Alert path
--------------

The sensor's ``alert`` switches 180 ps after the clock. It is taken next to
the sensor at the first edge, by the stall register of every slice at the
second, and clears the slice's output valid at the third. That is three
cycles against the limit of four. The wire from the alert register to the
farthest slice must fit one period, and the spare cycle is kept for a repeater
stage if it does not.

3.7 MAC port counters
---------------------

Release 1.1 adds ``frag_mac_stats`` to the register block as ECO 1 on the
routed top (*ECO 1: MAC port counters*). Each MAC port's ``mac_valid``,
``mac_ready`` and ``mac_last`` are registered next to the port's buffers,
and four counters of the status counters' kind count frames and waits
(*mollendo-frag interface specification*, section 5.6). The unit's read
multiplexer returns 0 outside byte addresses 0x020 to 0x02C, and its value
is ORed into the read data of the register block. It holds 144 registers,
all on ``clk``, with its counters' bytes behind clock gates.

4 Clocks, resets and test
=========================

4.1 Clocks
----------

``clk`` enters at the middle of the north edge. ``axi_clk`` is made by a clock
gate on ``clk`` whose enable toggles every cycle, and is defined in ``func`` as a
generated clock at the gate's output with edges 1, 2 and 5 of ``clk``. All
paths between ``clk`` and ``axi_clk`` are synchronous and timed at one core
period. A level passes either way. A command from an ``axi_clk`` register holds
for two core cycles, so the core side acts on it only in the cycle that
``axi_phase`` marks. In ``shift`` the gate's test enable passes every edge and
only ``clk`` is defined.

4.2 Resets
----------

``rst_n`` and ``axi_rst_n`` are each synchronized on ``clk`` by two flops and
used synchronously, because no ASAP7 scan flop has an asynchronous reset.
While the core reset acts, the divider's gate passes every edge of ``clk``.
This keeps ``axi_clk`` running, so that an AXI reset inside a core reset still
acts, and clears every ``axi_clk`` register at power-on even from an unknown
divider state. Each reset's minimum length is 8 core cycles.

4.3 Scan
--------

Scan is full, with chains of at most 350 flops. The first synthesis of a
slice gave 6,651 registers, so a slice has 20 chains of at most 333 flops on
``scan_in[19:0]`` and ``scan_out[19:0]``, where the plan had 12. The top
brings each slice's chains to its own ports and adds 88 chains of its own:
with the frame buffers its 21,254 registers need at least 61, and 88 keep
room for repair (chains of 241 or 242 flops in runs top_10 and top_11).
``scan_en`` holds every clock gate's test enable, so in ``shift`` every
register shifts on ``clk`` at 100 MHz. Synthesis infers clock gates on
register enables, and the RTL gates idle units through the clock gate wrapper.

5 Floorplan
===========

5.1 Slice
---------

The slice is a rectangle near 1:2 at 52% starting utilization, with all ports
on its south edge. The four SRAMs stand upright in two pairs, each pair
facing one logic column between its two macros, so every SRAM pin edge faces
logic. Both logic columns reach the port edge. The slice routes on M1 to M6
and leaves a third of the M6 tracks, in bands, to the top.

5.2 Top
-------

The slices lie in two rows, the north row in R0 with its port edge facing
south and the south row mirrored (MX) with its port edge facing north, with
plain channels of at most 12 um. A central spine holds the top logic, the
sixteen frame-buffer SRAMs and the sensor. The SRAMs stand in two tiers,
each slice's pair next to its ``out_`` pins with the pin edges facing the
buffer's logic between them, and a middle channel between the tiers holds
the merges and the allocator. The sensor is placed upright (R0), because a
finished FinFET layout cannot be turned by a quarter turn, with its 50 by
65 um keep-out beside the tiers. The spine is 140 um and the die 820 by
345.2 um (*frag_top layout*, section 1). Streams enter on the north edge,
MAC outputs leave on the south edge and AXI4-Lite is on the west edge.

6 Budgets
=========

6.1 Timing
----------

Port budgets count from the mean clock arrival at the registers, so clock
insertion delay is not part of them and the clock check bounds the skew of
port registers from that mean. The slice budgets are derived in *frag_slice
layout* section 5 and hold for every slice placement.

6.2 Static IR drop
------------------

The 2% drop budget is shared as 0.5% inside a slice and 1.5% from the bumps
to the slice pins and the top's cells. ``VDDA`` has its own two bumps and is
held to 1.5%. Each SRAM counts 4 mW, the sixteen frame-buffer SRAMs of the
top included, and the sensor 0.5 mW.

7 Verification
==============

A Python reference model gives the expected frames for any packet. The slice
and the top each have a self-checking testbench written from the interface
specification, described in *mollendo-frag verification*. The sign-off
command runs the benches on the RTL and the netlists, coverage and mutants.
The project's own scripts cover the scan shift through every chain, the
four-state check after reset, flat timing across both levels, alert latency,
the ``VDDA`` drop, utilization, keep-outs, pin sides, clock skew and the SLVT
share.
