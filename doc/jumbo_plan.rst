.. ----------------------------------------------------------------------
.. jumbo_plan.rst
.. Plan of the top with 16 KB frame buffers
.. ----------------------------------------------------------------------

==================================================
mollendo-frag derivative with 16 KB frame buffers
==================================================

The derivative is release 1.1 of ``frag_top`` with a frame buffer of
16 KB in place of 4 KB behind every slice. Each buffer holds 256 rows of
512 bits in two single-port ``fakeram7_256x256`` SRAMs, so that every frame
that a slice can send fits whole, and a MAC port carries uncut 9,014-byte
frames at line rate. The slices are release 1.0's hardened partition
(layout of run slice_10) and are used as they are. Module names stay
(``frag_top``, ``frag_slice``), ``VERSION`` reads 0x46520200, and the
release that the derivative leads to is 2.0. Its sign-off configuration is
``signoff/frag_top_jumbo.toml`` with the specification's limits of the
derivative.

The ports, clocks, modes, resets, registers and budgets are those of
release 1.1 (*mollendo-frag interface specification*). This plan gives what
changes: the function in section 1, the buffer's schedule in section 2, the
memories in section 3 and the layout in sections 4 to 11.

1 Function
==========

1.1 Frame buffer
----------------

The rules of *mollendo-frag interface specification*, section 5.1, hold
with the following values. A buffer holds 256 rows of 512 bits (16 KB) in
two ``fakeram7_256x256`` and at most 16 frames. The row and staging
registers, the write and read choice and the register that sets
``out_ready`` are unchanged.

The largest frame that a slice sends is ``o + mtu`` bytes, at most
32 + 9,216 = 9,248 bytes (578 words, 145 rows), since a packet with
``L <= mtu`` leaves uncut and a fragment is never longer than ``mtu``
(interface specification, sections 3.2 and 3.4). Every frame therefore
fits whole in a buffer, with 111 rows to spare. A frame is ready to leave
when its last row is in the SRAMs, and only then. The case of release
1.x in which the oldest frame of a full buffer is offered before its end
(a frame longer than the buffer) does not arise and is taken out of the
design. A port thus never waits inside a frame for rows that its slice has
not sent, and a stall at a slice never holds a frame on its port.

1.2 Port rates
--------------

The rates of a port with ``mac_ready`` high and no stall are listed in the
table below. They replace the table of the interface specification,
section 5.1, and are measured by the same window and figure lines of the
top testbench.

=================================================  ==============================================
Traffic                                            Port rate
=================================================  ==============================================
Four slices cutting packets at an MTU of 1,500     at least 400 Gb/s on each port (figures
(frames of at most 1,514 bytes)                    ``mac_gbps`` and ``mac1_gbps``)
Four slices of uncut 9,014-byte frames             at least 400 Gb/s on each port (figures
(path MTU of 9,000 or more)                        ``mac_long_gbps`` and ``mac1_long_gbps``),
                                                   at most 479 Gb/s (section 2), with gaps
                                                   inside frames
One frame ready, its slice idle                    one beat in every cycle
One frame ready, its slice sending                 one cycle lost for each row that the slice
                                                   completes, unless another buffer of the port
                                                   holds its slice (section 2)
Three slices on a port (``SLICES`` = 7 or 6)       at most about 400 Gb/s of 1,514-byte frames
=================================================  ==============================================

1.3 Stall, resets and registers
-------------------------------

The stall acts at the slices' ports only, so the merges go on emptying the
frame buffers, which hold at most 16 KB for each slice. Each reset acts as
in the interface specification, section 5.4: ``rst_n`` clears the buffers,
and no row of a frame held in them leaves after the reset, however long
the frame. ``VERSION`` reads 0x46520200. Every other register, its address
and its reset are those of release 1.1.

1.4 Latency targets
-------------------

The slice's latency targets hold at the slice's ``out_`` port inside the
top while its port is not saturated, as in release 1.x: the first word of
a packet within 11 cycles and a 9,000-byte IPv4 packet at an MTU of 1,500
within 590 cycles of its last input word, both at the slice port. The
alert reaches every slice's ``out_valid`` in three cycles. Neither path
passes through a frame buffer.

2 Buffer schedule and port rate
===============================

A buffer's SRAMs are single-port, so a row is either written or read in a
cycle. A slice completes a row every four cycles at most (four 128-bit
words). An uncut 9,014-byte frame is 564 words or 141 rows, of which the
last holds 54 bytes, and it takes its slice 564 cycles.

A frame is read only once it is complete, so while a buffer is read its
slice writes the next frame. The write takes the read's cycle when the
staging register is occupied and the row register completes another row,
unless the frame being read is complete and another buffer of the port
holds its slice. While a buffer is read for 141 + y cycles, of which y are
given to writes, its slice can pass at most 4y + 8 words (y rows written
and the two rows of its row and staging registers), so it is held for the
rest. Each slice must pass 564 words for every four frames that the port
sends, which needs at least 697 - 3y cycles, and the port's four reads
take at least 564 plus the sum of the y. Together these give at least
640 cycles for four frames, so no schedule of the single-port SRAMs
carries more than

   4 x 9,014 x 8 bit / 640 cycles x 1.0625 GHz = 479 Gb/s

of uncut 9,014-byte frames on a port. The derivative's RTL with the
release's slices, in a 40,000-cycle window opened after every buffer had
held its slice, carries 452.5 Gb/s on each port (about 169 cycles a frame,
with gaps inside 296 of 300 frames), against the goal of 400 Gb/s. The
same holding keeps release 1.x's ports at 448.9 and 447.8 Gb/s of
1,514-byte frames (run eco_01).

The record count stays at 16. Sixteen 64-byte frames take 16 rows, so for
short frames the record count, not the rows, limits a buffer, as in
release 1.x, whose rates for 1,514-byte frames it keeps. A frame of 1,514
bytes is 24 rows, and 10 of them fill 240 rows with room for the next.

3 Memories
==========

The kit's ``fakeram7_256x256`` has the same access time, setup and power
per access as the ``fakeram7_64x256`` of release 1.x, in an outline of
33.25 x 84.0 um against 33.25 x 46.8 um, with its signal pins on the west
edge on M4 and its supply stripes on M4. Its address is two bits wider.
Each SRAM counts 4 mW, as the specification's limits give, so the 16
SRAMs draw 64 mW as before. Its Liberty view has one corner, so its delays
are derated by 10% each way in the derivative's constraints, as in
release 1.x. The SRAM wrapper ``frag_sram_wide`` instantiates it, with the
project's own simulation model (``views/fakeram7_256x256``).

4 Outline
=========

The floorplan of release 1.x is kept: two rows of four slices around a
central spine that holds two tiers of SRAM pairs, the merges, the
registers, the allocator and the sensor (*frag_top layout*, sections 1 to
5). Only the spine's height changes, since it is set by the SRAM height.
The figures are listed in the table below.

=====================================  ===============  ======================================
Item                                   Value (um)       Source
=====================================  ===============  ======================================
SRAM outline                           33.25 x 84.0     SRAM abstract
Two tiers of SRAMs                     168.0            2 x 84.0
SRAM to slice row, least               9.7              one M8 strap of each supply
Middle channel, least                  27.0             rows to the merges (run fp2)
Spine height                           215.0            214.4 rounded up to the 5 um M8 step
Rows of slices plus spine              405.08           2 x 95.04 + 215.0
Die height                             420.2            margins of about 7.6 um each
Row of four slices                     812.16           4 x 196.56 + 3 x 8.64
Die width                              820.0            as release 1.x
Die area                               344,564 um2      820.0 x 420.2
=====================================  ===============  ======================================

The die is 75 um taller than release 1.x's (345.2 um). On the grids of
the rows, the slices and the SRAM pins the geometry script puts the
south row at y 8.48 um and the north row at 318.528 um (spine 215.008 um),
the tiers 9.88 and 9.888 um from their rows and a middle channel of
27.24 um. The spine's edges lie 0.51 um from the centres of the gaps
between M8 straps, inside the 3 um gaps, where release 1.x has them
centred. The sensor with
its keep-out (50 x 65 um) stays in the middle of the spine, between the
pairs of columns 1 and 2. All positions are derived by the release's
geometry script from the die and the masters, so the derivative gives only
its die and its SRAM master (``flow/jumbo/config.mk``).

A single tier that holds the pairs of both slice rows side by side was
considered. Four SRAMs and two gaps of 36 um take 205 um of each column's
205.2 um, which leaves no room beside the tier for the sensor's keep-out
or the allocator's strip, and would need new scripts for the pairs, the
regions, the grid and the floorplan check. It is kept as the alternative
should the taller spine fail its timing (section 6).

5 Placement of the units
========================

The release's rules place every unit (*frag_top layout*, sections 2, 3 and
5), and the figures follow from the taller spine:

- Each slice's pair lies in the tier next to its slice row, centred under
  the slice's ``out_`` pins, with the gap of 36 um between the pin edges
  holding the buffer's row registers. The pairs of column 1 move west to
  keep 20 um from the keep-out. A pair's SRAMs are 84 um tall, so the
  buffer's region in the gap grows from 1,926 to about 3,000 um2 for
  about 900 um2 of cells.
- The merges lie between the pairs of their half, the registers at the
  west end, and the allocator with the alert register and the core reset
  synchronizer in the strip between the pairs of column 1 and the
  keep-out. Each region spans the spine's height less the 6 um bands.
- The sensor stays upright (R0) in the middle of the spine, its pin edge
  north, with its routing blockages and pin corridor as in release 1.x.

The top's own cells grow by the wider pointers of the eight buffers
(+751 cells at synthesis) and by the stream stages of section 6 (+4,833),
to 62,379 cells, and the spine's density falls by about the ratio of the
spine areas, 140 / 215.

6 Stream lanes
==============

The stream inputs of a south-row slice run from the north edge over the
north row (95 um, where no cell can stand) and across the spine to the
slice's port edge. In release 1.1 this is the closest path of the top: the
lane of ``enc_data[1003]`` into slice 7 ends at +9.1 ps at sign-off and
+2.4 ps in flat timing (runs eco_01 and flat_05), through two buffers over
about 235 um, whose last segment alone takes 22.7 ps. The taller spine
adds 75 um to every such lane, which costs at least one more repeater
stage and 20 to 30 ps at SS, so the lanes into the south row would miss
their budget by 10 to 25 ps.

The floorplan cannot shorten them: the lane's length is the north row
plus the spine, and the spine's height is set by two tiers of upright
SRAMs. Wider wires on M7 and SLVT repeaters would not recover 25 ps over
75 um, and repeaters cannot stand over the 84 um SRAMs that the lanes
cross. The first placement of the derivative (run jumbo_01), timed at SS
with ideal clocks and placement wires, measured the lanes against
release 1.0's placed top on the same script:

==========================  ==================  ==================
Stream inputs into          Release 1.0 (ps)    Derivative (ps)
==========================  ==================  ==================
North-row slices 0, 2, 4, 6 +178.0 to +178.8    +172.7 to +176.4
South-row slice 1           +75.9               +52.6
South-row slice 3           +75.9               +74.5
South-row slice 5           +83.7               +38.0
South-row slice 7           +83.1               +52.7
==========================  ==================  ==================

Release 1.0's south lanes lost about 74 ps from this stage to sign-off
(slice 7: +83.1 placed, +9.1 at sign-off), so the derivative's slice 5
would miss by about 36 ps. The derivative therefore adds a register stage
at the top on the stream inputs of the four south-row slices, in its RTL
patch:

- ``frag_stream_stage``, a two-entry register slice of the ``enc_`` stream
  (valid, data, descriptor, bytes, last: 197 bits) with a registered
  ready, between the top's stream ports and the slice's ``in_`` port. It
  passes a word every cycle, adds one cycle between a word's transfer at
  the top port and its transfer at the slice port, and is cleared by
  ``rst_n``, with its ready low while the reset acts and high from the
  first cycle after it.
- The path from the north pin to the stage is then at most that of a
  north-row slice's lane, and the stage's output register drives the rest
  of the lane from a clock-to-output of about 50 ps against the slice's
  input budget of 600 ps. ``enc_ready`` of a south-row slice comes from the
  stage's register, and the slice's ``in_ready`` ends at the stage.
- The slice behind a stage is always enabled, and the stage applies the
  slice's enable bit instead: it takes no first word while the bit is low
  and takes a started packet through its last word, so the enable acts at
  the top port as the interface specification (section 4.5) states.
- The latency targets are measured at the slice port (section 1.4) and do
  not change. At the top ports a south-row slice's words arrive one cycle
  later than a north-row slice's, so the bench times the latencies and the
  stall from the slice port, where the targets stand.
- Cost: 2 x 197 flops for each of the four slices, 1,588 registers and
  4,833 cells in all at synthesis (62,379 cells against 57,546 without).

The slices' scan lanes cross the spine in the same way: the south row's
``scan_in`` and the north row's ``scan_out``, whose budgets in ``func`` are
those of the streams (the worst, into slice 5, read +47.2 ps at the same
stage). Registers on them would lengthen the slices' chains and need
flops kept out of the top's own chains, so the floorplan serves them
first. The scan pins of every slice lie within 18.3 um of each other
(x 37.3 to 55.6 um in the slice), and the unit regions, fenced from edge
to edge of the spine, kept every repeater off the lanes over the
registers and merge regions. Each region leaves a slot over the scan pins
of every column (2 um wider on each side), in which the lanes are
buffered (run jumbo_02).

7 Clock tree
============

The tree of release 1.x (*frag_top layout*, section 11) is kept: one tree
from ``clk`` at the middle of the north edge, the slices balanced by the
latency of their views, the AXI clock's divider gate on its own branch,
the same slew and skew aims, and the same repair with the constraints
read again after the tree. The tree's trunk to the south row is 75 um
longer, which moves the insertion delay of the south-row sinks and the
SRAMs by about 10 to 15 ps; the balancing of the slice pins against the
mean of the top's registers absorbs it.

8 Power grid, bumps and drop
============================

The release's grid scripts are kept: the M1 and M2 rails, M5 straps over
the spine and over each SRAM, M7 straps over each slice, and M8 and M9
meshes of 2 um straps on a 10 um pitch, fed from a chessboard of bumps on
a 30 um pitch. The bump rows over the spine are spread evenly between the
rows over the slices, no further apart than release 1.1's 23.125 um, so
the taller spine takes eleven rows 21.7 um apart where release 1.1 has
seven. Spread at the bump pitch alone, nine rows 26 um apart put the first
row 3.5 um beyond the spine edge where release 1.1's stands 0.6 um, and
slice 1 then read 1.475% of drop on ``VDD`` with the slices' power alone,
against 1.37% with eleven rows (run jumbo_05). The grid rule that the cells in the strip between a tier and its
slice row meet an M8 strap holds, since the strip stays 9.7 um deep and
the M8 gaps stay centred on the spine's edges (215 is a multiple of 5).
Each SRAM's M5 straps cross its M4 stripes over its full height, and the
M8 straps cross an 84 um SRAM about eight times a net.

The power of the subsystem is that of release 1.1 (471.7 mW) with the
same SRAM power, and the worst drop of release 1.1 lies at a slice
(1.38% on ``VDD``), set by the slice's own power and the bumps over it,
which do not change. The spine's power density falls, so its drop falls.
The expected drops are those of release 1.1: about 1.4% on ``VDD`` and
``VSS`` against the top's share of 1.5%, and about 0.13% on ``VDDA``.

9 Scan
======

The release's scan insertion is kept: flops swapped after the floorplan,
88 chains of the top's own flops in vertical strips, the slices' lanes
passing through. With 23,306 top flops (1,588 of them in the stream
stages) a chain holds 264 to 266 flops, below the limit of 350. No chain
ends on a reset synchronizer's first stage.

10 Spare cells
==============

As a new base, the derivative carries spare cells for later changes in
metal. A group holds two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, one
``AO22x1``, one ``OAI21x1``, one ``BUFx4`` and two ``SDFHx1`` (RVT), with
every data input tied low through one ``TIELOx1`` of the group, the flops'
clocks on the core clock so that no register pin is left unclocked, and no
output connected. The scan flops take a later change that needs a register
in a chain. The groups stand outside the scan chains and are named
``spare_<region>_<k>_<cell>``, so that a query finds them.

Sixteen groups (192 cells) are spread over the top's logic: one in the
gap of each of the eight pairs, and two in each of the registers region,
the allocator's strip and the two merge regions, at the quarter points of
the region's height. A group stands on one row from the point outwards,
clear of fixed cells, and is placed and fixed after the scan chains are
stitched, before the placement repair, so that the other cells are
legalized around it. The integration notes list the groups.

11 Scripts for both tops
========================

Release 1.0 and 1.1 build from main exactly as released. The derivative
reuses the release's make include for the top with its build folder, its
SDC, its SRAM master and its sources given on the command line, and the
release's layout scripts through its own ``flow/jumbo/config.mk``, which
includes the release's settings and changes only the outline, the SRAM
master and the constraints. Its own scripts live beside them
(``flow/jumbo``), for the steps where the two floorplans differ:

- The spare cells (section 10), placed after the scan chains.
- The core reset. In the derivative's first placement the repairs of
  timing-driven global placement chained the units' reset inverters into
  one path across the taller spine, and the reset's worst path read
  -1,192 ps after detailed placement and -293 ps after the setup repair
  (release 1.0's read -477 and +27.9 ps on the same script). The nets
  from the reset synchronizer to the units' first gates are kept out of
  those repairs and given back before the placement repair, which buffers
  them as trees; the worst placed path of the top then read +38.0 ps, a
  stream input (run jumbo_01).

Its patches to the RTL and the bench are ``jumbo/rtl.patch`` and
``jumbo/tb.patch``, applied to copies of release 1.1's patched sources.

12 Verification
===============

The derivative's bench is release 1.1's with a patch of its own. It adds
uncut 9,014-byte frames on both ports with every slice loaded, measured by
the release bench's window and figure lines; frames at the longest length
that a slice can send (9,248 bytes); jumbo frames mixed with 64-byte
frames; each reset alone in the middle of a frame longer than 4 KB, with an
access in the first cycle after it ends. Every item of release 1.1's bench
runs on the derivative, with the expectations that section 1 changes.
Coverage and mutants run on the derivative's RTL, and CI runs its function
checks.
