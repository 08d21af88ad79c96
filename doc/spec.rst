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
then allows 1.5 times those values, 78,000 and 48,000 cells).

===================  ==============  ======================================
Item                 Planned         Note
===================  ==============  ======================================
``frag_slice``       26,000 cells    plus four ``fakeram_256x128``
``frag_top`` logic   16,000 cells    plus the sensor
``SLICES``           8               6 to 8 allowed, set after synthesis
Subsystem            224,000 cells   32 SRAM macros
===================  ==============  ======================================

The first synthesis gave 18,366 cells in a slice and 18,103 in the top,
165,000 in all, so ``SLICES`` stays at its largest value, 8 (run top_00).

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

The operation of each cycle is chosen from registers of the buffer and the
grant and credit registers of the merge, as the table below lists. Room means
fewer than 64 rows held and, for a frame's last row, fewer than 16 records. A
read is due when the buffer holds the grant and a credit and at least one
row.

===================  ==============  ========  ==========
Staging row          Row register    Read due  Operation
===================  ==============  ========  ==========
occupied, room       complete        any       write
occupied, room       not complete    no        write
occupied, room       not complete    yes       read
empty, or no room    any             yes       read
===================  ==============  ========  ==========

A row that would otherwise hold the slice is thus written before the read,
and the read of a frame never holds its own slice. ``out_ready`` comes from a
register set one edge ahead. It falls only when the next cycle finds a
complete row register, an occupied staging row and no room, which is a full
buffer.

A record is pushed into a queue of 16 when a frame's last row is written. It
holds the SRAM address of that row and the byte count of the row (1 to 64,
0 standing for 64). A read recognizes the frame's last row as the row at the
address of the oldest record once that record exists, and the oldest
record's address is copied into a register of its own so that the test needs
no select among the records. The same test serves a frame longer
than the buffer, whose record appears while it is read. A buffer offers a
frame to its merge from a register, set when it holds a record, or when it
holds 64 rows with no record, which is a frame longer than the buffer. The
read of such a frame waits whenever it has caught up with the writes. A
buffer also tells its merge, from its own registers, when its next read
would be of a frame's last row and no write would take the cycle.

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
registers and the buffer's flag, so the wires between them are crossed once
in the cycle. The buffer just left is not chosen in that cycle, since its
ready still counts the frame that ends.

The output stage holds four beats, the output register and a store of three.
A credit register in the merge allows one SRAM read in the next cycle and
reserves one of the four slots for it. A slot is freed when its beat leaves,
or two cycles after the credit when no row arrived, because the buffer gave
the cycle to a write. A read reaches the store four edges after the credit
that allowed it (credit, SRAM, read row register, store), so four slots carry
one beat in every cycle while ``mac_ready`` is high.

Every arriving beat is written to the store. The output register takes the
oldest stored beat, or the arriving beat itself when none is stored, and
forms ``mac_keep`` from the last flag and the byte count. The source is
picked by a one-hot register, with a copy for each lane of 128 bits and one
for the byte enables, which keeps the fanout of each select small.
``mac_ready`` drives only the output register's load, the store's read
pointer and counts and the credit count, and never reaches an SRAM control in
the same cycle. No top input port has a combinational path to an SRAM pin.

With its slice sending one word in every cycle, a buffer writes one row in
every four cycles, and the read of its own frame gives way to those writes.
A 1,514-byte frame of 24 rows then leaves in 32 cycles. Four loaded slices
give their port four such frames in 128 cycles, 402 Gb/s, against the
400 Gb/s that the port needs. A port of three slices (``SLICES`` = 7 or 6) is
limited by its slices instead (design review R10), and a frame longer than the
buffer passes at the rate of its slice (design review R11).

A read that gives way to a write leaves the output stage one beat short, and
four slots cannot cover it, so ``mac_valid`` falls for a cycle inside a frame
whose slice is sending. The interface specification (section 5.1) allows
that only for a frame longer than the buffer. Covering it takes about R / 4
beats more for a frame of R rows, which the output stage does not hold.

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
Pointers and counts              40          addresses, rows, records, oldest record
                                             end, frame ready, ``out_ready``
One frame buffer                 1,806
Eight frame buffers              14,448
Output register and store        2,135       four beats of 512 data bits
Selection, credit and pointers   47          with five copies of the source pick
One merge of four buffers        2,182
===============================  ==========  ======================================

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

===================================================  ========  =========
Path                                                 Estimate  Margin
===================================================  ========  =========
SRAM output, lane mask, read row register            300 ps    640 ps
Read row register, two ORs, 160 um, store or output  350 ps    590 ps
Grant and credit, 160 um, choice, address, SRAM      450 ps    490 ps
Last-row flag, 160 um, grant and next choice         480 ps    460 ps
===================================================  ========  =========

The SRAM path counts 240 ps of clock to output, 30 ps for the mask gate and
the setup. The row path counts 140 ps for the column OR, the port OR and the
select of the output register. The SRAM control path counts 150 ps for the
choice of the operation, 60 ps for the address select and its fanout to both
macros, and the SRAM's setup of 50 ps. The last-row flag counts 150 ps for
the compare with the oldest record's end address, which a register of its own
holds, and the readable test, both from the buffer's registers, and 120 ps
for the handover and the grant and next-choice select. ``mac_ready`` has no
path into the SRAMs. It arrives 425 ps into the cycle and drives the output
register's clock gates.

3.6 Alert path
--------------

The sensor's ``alert`` switches 180 ps after the clock. It is taken next to
the sensor at the first edge, by the stall register of every slice at the
second, and clears the slice's output valid at the third. That is three
cycles against the limit of four. The wire from the alert register to the
farthest slice must fit one period, and the spare cycle is kept for a repeater
stage if it does not.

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
brings each slice's chains to its own ports and adds 20 chains of its own,
since its 5,786 registers need at least 17.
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
plain channels of at most 12 um. A central spine holds the top logic and the
sensor. The sensor is placed upright (R0), because a finished FinFET layout
cannot be turned by a quarter turn, so its 50 by 65 um keep-out sets a spine
of about 75 um. Streams enter on the north edge, MAC outputs leave on the
south edge and AXI4-Lite is on the west edge.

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
held to 1.5%. Each SRAM counts 4 mW and the sensor 0.5 mW.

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
