.. ----------------------------------------------------------------------
.. eco_mac_counters.rst
.. Plan of ECO 1: MAC port counters
.. ----------------------------------------------------------------------

=========================
ECO 1: MAC port counters
=========================

Release 1.1 adds a frame counter and a wait counter for each MAC port to
``frag_top`` (*mollendo-frag interface specification*, sections 5.6 and 6)
and raises ``VERSION`` to 0x46520101. The top of release 1.0 is signed off
and its RTL is frozen, so the change is made as an ECO on the routed
database of run top_11. The slice does not change. The RTL and scripts of
release 1.0 stay as they are, so that the build still makes release 1.0
exactly, and the ECO starts from that build.

1 Function
==========

Four 32-bit counters count, for ports 0 and 1, the frames that the MAC takes
and the cycles in which the MAC holds a valid beat back. The events are
taken from the top's own ports (``mac_valid``, ``mac_ready`` and
``mac_last``), registered once, and counted with the status counters' own
counter (``frag_event_counter``, bytes stepped from registered carry flags).
The read multiplexer of the new unit returns 0 outside its four addresses,
and its output is ORed into the existing read data, whose value at those
addresses is 0 in release 1.0.

The table below lists the registers of the new unit ``frag_mac_stats``.

====================  ======  ===================================================
Register              Bits    Function
====================  ======  ===================================================
``frame_event[p]``    1       ``mac_valid & mac_ready & mac_last`` of port p
``wait_event[p]``     1       ``mac_valid & ~mac_ready`` of port p
``frames[p]``         32+3    ``MAC_FRAMES`` of port p with its three carry flags
``waits[p]``          32+3    ``MAC_WAITS`` of port p with its three carry flags
====================  ======  ===================================================

The unit has 144 flip-flops. The counters reset with the core reset, as the
status counters do. An event in core cycle c is registered at the end of c
and counted at the end of c + 1. The read data register samples the read
multiplexer at the second core edge after the address transfer, so a read
returns every event up to the cycle in which the address is accepted.

2 RTL change
============

The RTL change is a patch in ``eco/`` that the build applies to a copy of
``rtl/``:

- ``frag_mac_stats.sv`` (new): event registers, four counters and the read
  multiplexer of byte addresses 0x020 to 0x02C.
- ``frag_regs.sv``: the three stream inputs of each port, the instance
  ``u_mac_stats``, its read value ORed into ``read_value``, and ``VERSION``.
- ``frag_top.sv``: the stream signals of both ports to ``u_regs``.

The bench change is a second patch in ``eco/`` on a copy of ``tb/``.

3 Netlist patch
===============

The patched RTL is synthesized with the script of release 1.0 and with
``frag_mac_stats`` kept whole, so that its cells carry the name
``u_regs/u_mac_stats/`` and its registers the names that equivalence
checking compares. That netlist is the reference of the ECO.

The cells of ``u_regs/u_mac_stats/`` are copied into the routed database.
Each input of the unit is traced back in the reference netlist through
combinational cells to a register, a port or a tie cell, the cells passed
are copied too, and the inputs are joined to the same register's output
net or the same port's net in the database. A register output that feeds a
buffer tree (the core reset after its synchronizer) is joined at the net of
that tree, of the same polarity, whose driver is nearest to the new load. A
port is joined on the inside of its port buffer. The clock input is handled
as in section 5.

The existing read logic is not rebuilt. The D input of each of the 32
``s_axi_rdata`` registers gets an OR gate of its old value and the new
unit's read value. In the database of run top_11 these registers hold
their value through clock gates enabled by ``ar_full``, have no reset, and
take ``read_value`` at D directly from the read multiplexer, so the OR at D
is the OR of the patched RTL. Equivalence checking proves it. Bit 0 of ``VERSION`` changes from 0 to 1, so bit 0 takes
a three-input OR whose third input is a decode of ``read_addr`` equal to 0,
an AND of the ten address registers' inverted outputs (two AND5 and one
AND2).

The existing nets that change are listed in the table below.

=======================================  =====  ===========================================
Nets                                     Count  Change
=======================================  =====  ===========================================
D inputs of ``s_axi_rdata``              32     split by the OR gate
``mac_valid``, ``mac_ready``,            6      one load more each
``mac_last`` of both ports
``read_addr`` register outputs           10     loads of the new unit and the decode
Core reset after its synchronizer        1      loads of the new unit
Leaf nets of the core clock tree         <= 12  new registers and clock gates
Leaf nets of the ``scan_en`` tree        <= 12  scan enables of the new cells
Scan chain joints                        <= 6   chains that take the new registers
=======================================  =====  ===========================================

4 Placement
===========

No start cell moves. Every filler and decap cell is taken out first, since
the repair of section 7 may need free sites anywhere, and the gaps are
filled again as the last step. The filler cells are named anew when they
are put back, so the frozen table lists them as an exception. While the new
cells are legalized every start cell is locked, and during the repair every
start cell is kept as it is (dont-touch), so that repair can only size new
cells and add buffers.

The counters, their clock gates, the read multiplexer, the decode and the
OR gates go into the fenced registers region at the west end of the spine,
which holds the read data registers and is 6% full (run top_11). They join
that region's group and start at the mean of the pins they connect to. The
four event registers and the gates before them are placed by rule next to
the buffers of their port's ``mac_valid``, ``mac_last`` and ``mac_ready``, in
free sites outside the fenced regions, so that only one net of each event
crosses the spine.

5 Clock
=======

The new registers and clock gates take ``clk`` from the existing tree. Each
is connected to the nearest leaf net of the core clock tree whose driver is
a clock buffer fed from ``clk`` without a clock gate or the divider between,
and no leaf net takes more than four new sinks. The leaf nets that take new
sinks are routed again, with their routing rule, so the arrival at their
existing sinks moves by the new branch. The counters' bytes are
clock-gated as synthesis infers it; each clock gate drives its own eight or
nine registers directly, as the status counters' gates do. The added loads
and the gate delay are judged by the sign-off run's clock checks (skew at
port registers, clock slew) and by hold at FF.

6 Scan
======

Each new register is replaced by its scan twin (``SDFH``), as in the
release's scan insertion, with its scan enable on the nearest net of the
``scan_en`` buffer tree, and each new clock gate's test enable goes there
too. The new registers are spliced into the existing chains that end
nearest to them, just ahead of each chain's last register, so that every
chain still starts and ends on a register of the release: a chain's last
register drives its ``scan_out`` port and is held to the port skew limit.
The top's chains hold 241 or 242 flip-flops (run top_11). Each new
register goes to the nearest chain end that has room for it, with at most
24 new registers a chain, so eight chains take them (six at the west end
and one beside each MAC port) and none exceeds 266, within the limit of
350. Each scan register inverts from SI to QN, so
a chain's polarity follows the number of registers in it. The scan shift
simulation reads the chains and their polarity from the ECO's netlist. The scan shift
simulation through every chain runs on the ECO's netlist.

7 Routing and repair
====================

The steps run in this order: fillers out, new cells placed and legalized,
incremental global routing of every net whose pins were added, removed or
moved (their wires are destroyed first), detailed routing, extraction, the
release's mending step (setup, hold, slew and capacitance, with every start
cell kept as it is, legalization of its buffers and routing of the nets it
changed), extraction again, and fillers back in. The final report of the
flow then extracts and times the result once more.

8 Checks
========

- Equivalence of the ECO's final netlist with the synthesized patched RTL,
  and of the netlist with the patched RTL, in the sign-off command.
- A sign-off configuration of its own with the locked limits of the top, a
  frozen table (start: the release's database; kept: ports, pins, pin
  order, outline and placement) and the ECO's targets as goals. No start
  cell may move or go. At most 1,000 cells may be added: 757 of the new
  unit, its input cones and the read path, and at most 243 buffers of
  repair (repair added 130 in run eco_01). At most 1,500 nets
  may be routed again: the nets of the new cells, about 120 start nets
  whose pins change (section 3, the AXI4-Lite output buffers' nets and the
  chain joints), and the neighbours that the detailed router moves (about
  290 in run eco_01).
- The project's own checks on the ECO's layout: flat timing with the slice
  of run slice_10 in both modes, scan shift through every chain, the
  four-state check, alert latency, keep-out wires, IR drop per rail,
  SLVT share and the floorplan checks.
- The top bench, patched: both counters of both ports under the workload
  run against the bench's own counts, backpressure inside frames, a read
  while a counter steps, each reset alone in mid-traffic with an access in
  the first cycle after it, and a wrap from a counter preloaded by the
  testbench.

9 Risks
=======

- The event nets of port 1 cross about 570 um of the spine to the
  registers region. They have a whole core cycle, and repair buffers them.
- The read path from the new counters to ``s_axi_rdata`` starts on ``clk``
  and ends on ``axi_clk``, as the status counters' paths do, with one core
  period. It is the longest new path.
- The OR gate adds one gate delay to every existing path into
  ``s_axi_rdata``, and the paths from ``clk`` registers have one core period.
  Their least setup slack at SS in run top_11 is 89.2 ps (sign-off netlist
  and SS parasitics, read with the layout tool's timer), against an OR2
  delay of about 20 to 30 ps.
- New sinks on a clock leaf whose driver is locked cannot be mended by
  repair. Their slew and the hold of the leaf's registers are judged by the
  sign-off run.
