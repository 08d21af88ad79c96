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
``frag_merge``       Two instances, frame-by-frame round robin with a 128-to-512
                     gearbox
``frag_regs``        AXI4-Lite slave on ``axi_clk``, registers on ``clk``
``frag_alert``       Sensor alert register, stall to every slice
``frag_clkdiv``      Clock gate divider for ``axi_clk``, ``axi_phase``
``frag_reset_sync``  One per reset, two flops on ``clk``
===================  ================================================================

A cut packet gives at least two fragments and 9 output words, so a slice
needs an identifier at most once in 9 cycles. Round robin over eight slices
serves each at least once in 8 cycles, so one grant per cycle is enough.

3.2 MAC port rate
-----------------

The merge sends one frame at a time at the rate of its slice, so a MAC port
carries 136 Gb/s during a frame. Four slices can give 544 Gb/s, so a port
with all its slices loaded holds each of them to a quarter of its rate. This is
a limit of the subsystem, listed in the README. Full port rate would need a
frame buffer of about two SRAMs per slice ahead of the merge.

3.3 Alert path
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
