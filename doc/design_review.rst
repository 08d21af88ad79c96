.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their fixes
.. ----------------------------------------------------------------------

=============================
mollendo-frag design review
=============================

The plan was reviewed against the requirements by working concrete cases
through it. The table below keeps each finding that held, with its failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. Rows R1 to R7 come from the first review of the plan, rows S1 to S5
from a second review, and row R8 from the four-state analysis of the reset
scheme. Section 2 holds the review of revision 2, which adds a frame buffer
for every slice to the top, and section 3 the review of ECO 1, which adds
the MAC port counters of release 1.1, and section 4 the review of the
derivative with 16 KB frame buffers.

1 Findings
==========

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four slices of one port each hold a 1,514-byte fragment. The merge sends
       one frame at a time at one beat in four cycles, so the port carries
       about 136 Gb/s and each slice a quarter of its rate.
     - Serious
     - Fixed by revision 2 (section 2): a frame buffer of two SRAMs per slice
       in the top, so that a frame leaves at one 512-bit beat per cycle
       (interface specification, section 5.1).
     - Top bench run ``workload`` prints ``FIGURE mac_gbps`` and ``FIGURE
       mac1_gbps`` against the limit of 400 Gb/s
   * - R2
     - Both resets fall together. A divider held in core reset stops
       ``axi_clk``, so the AXI reset never acts and a stale write address is
       later paired with new data.
     - Serious
     - Both resets are synchronized on ``clk``. ``axi_clk`` runs through a core
       reset (R8). The AXI reset clears the AXI handshake state, and the AXI
       ready outputs are low while either reset acts.
     - Top bench runs ``reset_core``, ``reset_axi`` and ``reset_min``,
       four-state check after reset (``make xcheck``)
   * - R3
     - An AXI write of 1,000 to counter 7 meets grants on destination 7 in back
       to back core cycles. A strobe held for two core cycles acts twice and
       two packets get identifier 1,000.
     - Serious
     - Write strobes act only in the core cycle that ``axi_phase`` marks. The
       order against a grant in the same cycle is fixed in the interface
       specification (section 5.2). Core status is held in core registers that
       the AXI side reads.
     - Top bench run ``idwrite`` (identifiers unique under an AXI write in
       every phase of the grants)
   * - R4
     - With 0.45 ns on every slice output, ``enc_ready`` leaves the top 75 ps
       for about 165 um of wire from a south-row slice.
     - Serious
     - ``in_ready`` has its own slice budget of 0.60 ns and comes from a
       register next to its pin.
     - Placed timing of ``frag_top``, flat timing on every ``enc_ready`` path
   * - R5
     - A fixed slice-to-port map gives port 1 only two slices at
       ``SLICES`` = 6.
     - Moderate
     - Slices west of the sensor feed port 0 and those east of it port 1
       (4 and 4, 4 and 3, 3 and 3).
     - Elaboration and synthesis of ``frag_top`` at 6, 7 and 8 slices
       (run top_00)
   * - R6
     - With ``scan_en`` high the divider's gate passes every edge, so a 1.882 ns
       ``axi_clk`` in ``shift`` would be wrong.
     - Minor
     - ``axi_clk`` is defined in ``func`` only.
     - ``signoff run --early`` in both modes
   * - R7
     - The ``cells`` values were called ceilings at twice the estimate, but the
       size check allows 1.5 times them.
     - Minor
     - The specification states it (section 1.1).
     - None, a statement only
   * - R8
     - In a four-state simulation a divider that toggles through the core reset
       starts unknown and stays unknown, so ``axi_clk``, ``axi_phase`` and every
       AXI register are unknown after power-on reset.
     - Moderate
     - While the core reset acts the gate passes every ``clk`` edge and the
       divider is held at its start phase, so every ``axi_clk`` register is
       cleared and the phase is known when the reset ends.
     - Four-state check after reset (``make xcheck``), top bench run
       ``reset_min``
   * - S1
     - All four slices of a port send 1,514-byte fragments. The port carries
       one slice's rate, 272 Gb/s for both ports together.
     - Serious
     - Same case as R1, fixed by revision 2.
     - Same as R1
   * - S2
     - A sensor with pins on a short edge turned to face west needs a quarter
       turn, which a FinFET layout does not allow.
     - Serious
     - The sensor is placed upright (R0 or MX only). The spine is about 75 um
       high for the 50 by 65 um keep-out, and the pin corridor leaves through
       the lane above or below the sensor.
     - Top floorplan check ``flow/checks/check_top_floorplan.py`` (sensor
       orientation, keep-out)
   * - S3
     - A valid 16,400-byte packet (1,026 words) fills the 1,024-word ring, the
       cutter waits for a last word that cannot enter, and the slice hangs.
     - Serious
     - The largest frame is 1,024 words. A longer frame is accepted and
       discarded through its last word and counted as a drop with cause 2
       (interface specification section 3.2).
     - Slice bench run ``malformed`` (frames of 1,024 words, one byte more
       and longer, each followed by normal traffic)
   * - S4
     - ``rst_n`` alone is pulsed in mid-packet. The slice takes the rest of the
       packet as a new one, and the MAC joins a cut-off frame to the next.
     - Moderate
     - The interface specification (section 5.4) makes ``rst_n`` the reset of
       the encapsulation stage's and the MACs' stream logic too, so both
       streams restart at a first word.
     - Slice bench run ``reset`` and top bench run ``reset_core`` (traffic
       restarts at a first word in the first cycle after reset)
   * - S5
     - ``enc_ready`` from an outer south-row slice: a 0.60 ns slice budget
       leaves about 50 ps for the clock to reach the slice from the north edge.
     - Moderate
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion delay cancels on both sides. Only the skew of the port
       register from the mean remains, which the clock check bounds at 30 ps.
     - Flat timing across both levels on every ``enc_ready`` path

2 Revision 2
============

Revision 2 puts a frame buffer of two ``fakeram7_64x256`` SRAMs (64 rows of
512 bits) between every slice and its merge. It was reviewed against the
requirements and the whole plan. The findings are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R9
     - A 1,514-byte fragment is 24 rows, read in 24 back-to-back cycles. If the
       read of a buffer comes before its writes, the slice fills its row
       register and one more row and then waits 16 cycles, so it sends 95
       words in 111 cycles and the 9,000-byte packet leaves about 686 cycles
       after its last input word, against 590.
     - Serious
     - A complete row waiting to be written takes the SRAMs ahead of the read
       of the buffer's own frame once its staging row is occupied, so a slice
       is held only when its buffer is full (interface specification, section
       5.1).
     - Top bench run ``jumbo`` (590 and 11 cycles at the slice port inside the
       top) and the workload figures
   * - R10
     - At ``SLICES`` = 7 or 6 a port has three slices, which give at most about
       406 Gb/s of 1,514-byte frames with nothing left for arbitration.
     - Moderate
     - ``SLICES`` stays at 8, as set at the first synthesis. The specification
       states the lower port rate of 7- and 6-slice builds.
     - Workload run at ``SLICES`` = 8, elaboration at 6 and 7
   * - R11
     - Uncut 9,014-byte frames (564 words) are longer than a buffer. Such a
       frame starts once the buffer is full and then passes at the slice's
       rate, so the port carries about 255 Gb/s.
     - Moderate
     - None in the design. A buffer for a whole 9,216-byte frame needs the
       84 um tall ``fakeram7_256x256``, which does not fit the spine. The rate
       is a stated limit (interface specification, section 5.1).
     - Top bench run ``jumbo`` prints the port rate of uncut 9,014-byte frames
       and checks every frame
   * - R12
     - The top's VDD drop was 1.47% against its 1.5% share. The 16 SRAMs add
       64 mW in the spine, about 2.6 mW per 1,000 um2 over a pair, on a spine
       grid of M5 straps sized for 0.23 mW per 1,000 um2.
     - Serious
     - Each pair gets its own grid from the SRAMs' M4 rails through M5 and M7
       straps to M8, with bumps over the pairs (*frag_top layout*, sections 7.2
       and 7.4).
     - Sign-off ``ir`` check of ``frag_top`` and the project's IR report per
       rail
   * - R13
     - About 12,000 row-register flops join the top's 5,786, which need at
       least 52 chains of at most 350 flops against 20 top lanes.
     - Moderate
     - The top's own scan lanes grow to 88 (``scan_in`` and ``scan_out`` of
       20 S + 88 bits), with the pin plans and the floorplan check.
     - Scan shift through every chain of the routed top

2.1 The project's own choices
-----------------------------

The choices that the project made beyond the plan (16 frame records a
buffer, one staging row, the merge's ORed read rows and credit loop, two
tiers of SRAM pairs in the spine, 88 top chains) were reviewed by a reviewer
who had no part in them. The reviewer ran the first RTL of the frame buffer
and merge (commit 6879c4b) in a cycle-accurate model of four slices and
worked the floorplan figures from the SRAM's LEF. The findings are listed in
the table below. The cases that held were the 16-record limit with short
frames, frames longer than the buffer, the 590-cycle case of a lone slice,
the core reset, the credit loop depth, the ORed read rows, the pin escape
of the SRAM's edge, the buses of the middle channel, the keep-out clearance
and the chain count.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R14
     - Four slices cut 9,000-byte packets at an MTU of 1,500. Each row that a
       slice completes takes a read cycle from the buffer being read, so a
       24-row frame takes 32 cycles and the port carries 399.8 to 402.8 Gb/s
       depending on the slices' phase, against 400.
     - Serious
     - A due read keeps its cycle when its frame is complete and another
       buffer of the port is holding its slice (interface specification,
       section 5.1). The port then carries 444.5 to 450.3 Gb/s in the RTL's
       own steady-state bench.
     - Top bench run ``workload`` (steady-state window)
   * - R15
     - A window over three packets a slice reads 405 to 416 Gb/s on a design
       whose steady state is 399.8 Gb/s.
     - Moderate
     - The window opens once every buffer of the port has held its slice and
       lasts at least 20,000 cycles.
     - Top bench run ``workload`` prints and checks the window
   * - R16
     - A frame longer than the buffer was ready only with the row and staging
       registers occupied as well, and a ready that falls a word early then
       stops the slice at word 263 for good.
     - Moderate
     - Such a frame is ready when the SRAMs hold 64 rows, and ``out_ready`` is
       exact (section 5.1). The RTL already did so.
     - Top bench run ``jumbo`` (uncut frames), RTL bench with a stall swept
       over words 250 to 266
   * - R17
     - ``mac_valid`` falls inside ordinary 1,514-byte frames (1,035 of about
       1,088 frames of one slice), which section 5.1 forbade.
     - Moderate
     - Section 5.1 allows a gap inside a frame, and the integration notes
       say that the MACs must accept it. A frame without gaps would need
       about eight more stored beats a port.
     - Top bench counts the gaps inside frames
   * - R18
     - A 30 um gap between the SRAMs of a pair leaves about 895 um2 of buffer
       cells at 69% of it.
     - Moderate
     - The gap is 36 um, with a 3 um strip into the middle channel
       (*frag_top layout*, section 3).
     - Placed density of each buffer region, global route overflow
   * - R19
     - The rate table said that a read gives up at most one cycle in four; 2-word
       frames give up one in two.
     - Minor
     - The table gives one cycle for each row that the slice completes.
     - A statement only
   * - R20
     - The 590-cycle target at the slice port fails on a saturated port (about
       780 cycles with three other slices cutting).
     - Minor
     - Section 5.1 states the condition (at most two other slices of the port
       sending).
     - Top bench run ``jumbo`` in the probe build
   * - R21
     - A frame longer than the buffer holds its port through a whole droop
       stall of its slice.
     - Minor
     - Section 5.3 states it.
     - A statement only

3 ECO 1
=======

The plan of ECO 1 (*ECO 1: MAC port counters*) was reviewed, before its
patch was written, by a reviewer who had no part in it and who read only the
requirements, the design specification, the interface specification and
the plan. The findings are listed in the table below. The cases that held
were the count of 144 registers, the read rule (events up to the cycle of
the address transfer), the read paths' budgets, the flush of the event
registers by a reset of minimum length, the address decode, and the effect
on drop and SLVT share.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The OR at the D pins of ``s_axi_rdata`` equals the patched RTL only if
       those pins carry ``read_value``. With a hold multiplexer at D, a
       held read of ``MAC_WAITS`` would change while ``rvalid`` is high.
     - Serious
     - The database was read: the read data registers hold through clock
       gates enabled by ``ar_full``, have no reset, and take the read
       multiplexer's output at D. The plan says so (section 3).
     - Equivalence of the ECO's netlist with the patched RTL
   * - E2
     - The status counters' paths into ``s_axi_rdata`` start on ``clk`` and
       have one core period, not two; the OR adds a gate delay to all 32.
     - Serious
     - Their least setup slack at SS in run top_11 is 89.2 ps, against an OR2
       of 20 to 30 ps (plan, section 9).
     - Setup of the ECO's sign-off run
   * - E3
     - Joining the core reset at its synchronizer's output puts about 140
       loads on the root of its buffer tree, and a ``mac_ready`` load ahead of
       its port buffer puts a stub on the port's path.
     - Moderate
     - New loads on a buffer tree move to its nearest net of the same
       polarity, and ports are joined inside their port buffers. The copied
       reset inverter drives the new registers alone.
     - Run eco_01 (10 loads moved onto nearer tree nets)
   * - E4
     - Taking out every filler renames them; the frozen check would count
       thousands of removed cells. The bound on added cells leaves out the
       repair's buffers, and locking does not stop repair from changing a
       start cell.
     - Moderate
     - Fillers are listed as an exception in the frozen table. Start cells
       are dont-touch during every repair. The bounds come from the plan
       with the repair of run eco_01 (plan, section 8).
     - Frozen check and goals of the ECO's sign-off run
   * - E5
     - The plan put the fillers back before the repair and signed off
       repair buffers without routed wires.
     - Moderate
     - The order is route, extract, repair, route again, extract, fill
       (plan, section 7).
     - Run eco_01
   * - E6
     - The bench plan tests each reset alone only, misses reads with events
       in the cycles around the sampling edge and a byte carry there, never
       lowers ``mac_ready`` in the workload, and a wrap preload of the count
       alone would step to 0xFFFFFF00.
     - Moderate
     - The bench runs of release 1.1 cover both resets alone and together
       at minimum length, in every cycle of a read's transfer, reads with
       events at a-2 to a+1 and a carry at the sampling edge, backpressure
       in frames, and a preload of count and carry flags together.
     - Top bench runs of release 1.1 (*mollendo-frag verification*, section 3)
   * - E7
     - New sinks on clock leaves with locked drivers have no remedy for slew
       or hold, and rerouting a leaf moves its existing sinks' arrival.
     - Minor
     - At most four new sinks a leaf. Slew, skew and hold of the result are
       judged by the sign-off run; the leaves keep their routing rule.
     - Clock checks of the ECO's sign-off run
   * - E8
     - 72 registers on one chain make it 314 long and its polarity follows
       the count.
     - Minor
     - At most 24 new registers a chain (eight chains, 244 to 266); the scan
       shift simulation reads chains and polarity from the netlist.
     - Scan shift simulation on the ECO's netlist
   * - E9
     - Placing the event registers at the mean of their pins pulls them west.
     - Minor
     - The event registers and their gates are placed by rule beside their
       port's buffers; the mean is used only inside the registers region.
     - Run eco_01
   * - E10
     - The interface text names "the cycle with arvalid and arready high"
       (two core cycles), states internal timing, gives a reset value
       without its reset, says "cycles held back" without the valid beat,
       and the plan gave word addresses.
     - Minor
     - Section 5.6 and the register table were rewritten: the core cycle that
       ends at the accepting ``axi_clk`` edge, only the read rule, cleared by
       ``rst_n`` only, core cycles with ``mac_valid`` high; byte addresses.
     - Top bench runs of release 1.1


4 Derivative with 16 KB frame buffers
=====================================

The plan of the derivative (*mollendo-frag derivative with 16 KB frame
buffers*) was reviewed by a reviewer who had no part in it and who read
the requirements, the derivative's locked limits, the design
specification, the interface specification and the plan. The reviewer ran
the derivative's patched RTL in release 1.1's top bench to work cases
through it. The findings are listed in the table below. The cases that
held were the largest frame of 9,248 bytes, sixteen 64-byte frames, the
memory figures, the outline arithmetic, the cell, flop and spare-cell
counts, the register stage under backpressure and reset, and each reset
at 8 cycles from a random state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J1
     - Slices 1, 3, 5 and 7 disabled (``CONFIG`` enable 0x55). The register
       stage ignores the enable, so ``enc_ready`` of a south-row slice is high
       between packets, the top takes two words of a packet, and the slice
       then refuses it until it is enabled again.
     - Serious
     - The stage applies the slice's enable: no first word while it is low,
       a started packet to its end. The slice behind a stage is always
       enabled (plan, section 6).
     - Bench run ``regs`` (enable per slice), with the enables of the south
       row cleared in the cycle after the stage took a first word, failing
       on a stage that ignores the enable (run jumbo_07)
   * - J2
     - The south row's ``scan_in`` lanes (+47.2 ps placed, slice 5) and the
       north row's ``scan_out`` lanes cross the taller spine too, with the
       stream budgets in ``func``, and the plan left them to the routed top.
     - Serious
     - The unit regions leave a slot over the scan pins of every column for
       the lanes' repeaters (plan, section 6). Registers on the lanes remain
       the fallback.
     - Runs jumbo_02 and the derivative's sign-off ``slack`` check
   * - J3
     - Four slices of uncut 9,014-byte frames. The plan's 536 Gb/s assumes
       that the read keeps every cycle; a slice is held while its buffer is
       read, and the port carries 452.5 Gb/s over 40,000 cycles.
     - Moderate
     - Section 2 gives the bound of any single-port schedule (479 Gb/s) and
       the measured rate; the goal of 400 Gb/s stands.
     - Derivative bench figures ``mac_long_gbps`` and ``mac1_long_gbps``
   * - J4
     - The release bench's workload window opens at a fixed cycle, before the
       16 KB buffers of slices 2 and 5 first hold their slices, so the run
       fails; its long-frame window is 1,012 cycles, not the 20,000 of the
       interface specification.
     - Moderate
     - The derivative's bench opens each window once every buffer has held
       its slice and measures uncut frames over at least 20,000 cycles.
     - Derivative bench runs ``workload`` and ``jumbo``
   * - J5
     - Release bench runs ``alert`` (out_ready with the port blocked for 700
       cycles) and ``merge`` (backpressure cases counted) expect 64-row
       buffers.
     - Moderate
     - The derivative's bench scales those expectations to 256 rows.
     - Derivative bench runs ``alert`` and ``merge``
   * - J6
     - The bench times latency and the stall from the top port, so the stage's
       cycle shows: first word 10 cycles (limit 11), 9,000-byte packet 588
       (limit 590), and the stall check of run ``jumbo`` fails on the south row.
     - Moderate
     - The bench times them from the slice port, where the targets stand; the
       plan's sentence is corrected (section 6).
     - Derivative bench run ``jumbo``
   * - J7
     - Spare flops with their clock pins tied low leave 32 unclocked register
       pins, which sign-off's constraint check fails.
     - Moderate
     - The spare flops take the core clock; only data, scan input and scan
       enable are tied low (plan, section 10).
     - Sign-off ``constrained`` check of the derivative
   * - J8
     - On the release's grids a 215 um spine gives a middle channel of
       25.08 um, below the least of 27 um, unless the M8 gaps leave the spine
       edges.
     - Minor
     - The geometry script's placement of the rows gives 27.24 um, with the
       spine's edges 0.51 um from the M8 gaps' centres, inside the 3 um gaps
       (plan, section 4).
     - Floorplan check and sign-off ``drc`` of the derivative

5 ECO 2: continuous frames
==========================

The plan of ECO 2 (*mollendo-frag ECO 2: continuous frames*) was reviewed
by a reviewer who had no part in it and who read the requirements, the
design and interface specifications, the derivative's plan, release 2.0's
RTL and routed netlist, and the ECO's RTL patch. The reviewer checked every
gate function and polarity of the plan against the routed netlist and the
cells' Liberty functions, and made the plan's connections in a copy of
release 2.0's database to time them on estimated wires. The findings are
listed in the table below. The cases that held were the RTL patch against
the specification (a set and a clear in mid-frame, each reset alone, the
byte strobe, the read-back, a read and a write of ``CONFIG`` at one edge),
the ready and the read choice taking the same flag in every cycle, the
merge's credit loop through backpressure and grant hand-over with the bit
set (traced, not simulated), and every net, cell and pin that the plan
names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - The bit's register drives the eight buffers through four spare
       ``BUFx4`` along 750 um of the spine: setup at SS misses by 364 ps at
       buffer 7's ready register, and buffers 4 to 7 miss by 163 to 373 ps.
       A multicycle exception is no cure, since the ready register and
       ``others_seen`` must take the same value at one edge.
     - Serious
     - A register of the bit for each port, in spare flops at the merges'
       groups, drives that port's buffers through its own group's
       ``BUFx4``; the spine trunk to them has repeaters at most 230 um
       apart. The bit acts one cycle later (interface specification,
       section 5.7; plan, sections 1 and 4).
     - Timing of the ECO's layout at SS, least slack at the buffers' ready
       registers 67.1 ps (run eco_02)
   * - C2
     - ORing the read-back at the read data registers' D inputs puts the
       detour to the registers' spare groups on the read multiplexer's late
       AND term (168 and 175 ps of slack): setup misses by 145 and 198 ps,
       and two pins break the 320 ps slew limit.
     - Serious
     - The spare gate takes over the inverter that drives each AO21's
       single term B, whose paths had 236 and 352 ps; no extra inverter is
       needed (plan, section 3).
     - Timing of the ECO's layout, ``s_axi_rdata[9]`` +47.0 ps and
       ``s_axi_rdata[0]`` +107.1 ps at SS (run eco_02)
   * - C3
     - The byte-1 write enable and its complement each carry about 115 um
       more wire to the registers' group, which slows the sensor enable and
       trim registers' paths (to -22.7 ps on estimated wires).
     - Moderate
     - None needed on the routed layout: with the routes and extraction of
       the ECO, ``sensor_trim`` and ``sensor_enable`` keep 107 to 132 ps and
       no pin is over the slew limit.
     - Timing and slew of the ECO's layout (run eco_02)
   * - C4
     - The plan said each spare input has a tie cell of its own. In the
       netlist several inputs of a group share the group's tie net, which
       keeps loads after the ECO.
     - Minor
     - The ECO keeps every tie net, routes again one that still has loads,
       and leaves a tie cell without a load on its own net (plan,
       section 4).
     - Sign-off ``structure`` and ``lvs`` of the ECO
   * - C5
     - The count of spare cells used in the registers' groups was wrong.
     - Minor
     - Corrected: 30 spare cells in all (plan, section 3).
     - None
   * - C6
     - The expected rate at an MTU of 1,500 was scaled by the ratio of the
       uncut case, and the uncut estimate is only 4% above the target.
     - Minor
     - Each case is scaled by release 2.0's own ratio for that traffic, and
       the bench measures both rates before the layout is signed off
       (plan, section 2).
     - Continuous-frame phases of bench runs ``counters`` and ``jumbo``
   * - C7
     - The register table gave ``VERSION``'s reset as release 1.1's value.
     - Minor
     - The table gives each release's value (interface specification,
       section 6).
     - Bench run ``regs``
   * - C8
     - The build applies the ECO's bench patch only where it exists, so a
       checkout without it would run release 2.0's bench with no run of the
       bit.
     - Minor
     - The build fails without the patch.
     - ``make frag_top_continuous-sources``

The bench found one more fault after the review, listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C9
     - With the bit set and ``mac_ready`` low in bursts, a frame that
       follows another frame of the same buffer, with no other buffer of
       the port ready, has one cycle with ``mac_valid`` low after its first
       beat: the merge's credit in the cycle between the two frames goes to
       no buffer but reserves an output slot for two cycles.
     - Serious
     - Fixed, with added cells. The RTL fix (with the bit set, a credit
       that no buffer takes reserves no slot) passes the bench, but four
       attempts to make it with spare gates failed: gated by the OR of the
       next grants, setup at the east merge's count missed by 56 ps, and by
       40 to 72 ps with one inverter fewer; gated by the hand-over, 150 ps
       earlier, timing was met but the synthesized count takes the credit's
       terms apart, so equivalence failed on three count registers; the
       count's next state rebuilt from 17 spare gates a merge missed setup
       by 490 ps. The count and the credit are made with 25 added cells
       beside the merges (plan, section 8), a miss of the metal-only target
       that stays in ``signoff/pending``. Release 2.1's gate covers the
       hand-over with no buffer to follow alone; release 2.2 gives no slot
       to a credit in any cycle in which no buffer is granted, the cycle
       after that hand-over among them, and is laid out afresh.
     - Bench backpressure phase of run ``merge`` (0 gaps); runs eco_02
       (open) and eco_03; release 2.2's ``mac_ready`` patterns in run
       ``merge`` (run rel22_03)
