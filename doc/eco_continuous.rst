.. ----------------------------------------------------------------------
.. eco_continuous.rst
.. Plan of ECO 2: continuous frames on the MAC ports
.. ----------------------------------------------------------------------

======================================
ECO 2: continuous frames (release 2.1)
======================================

Release 2.1 adds ``CONFIG`` bit 9, ``continuous``, to the 16 KB buffer top
of release 2.0 (*mollendo-frag interface specification*, sections 5.7 and
6) and raises ``VERSION`` to 0x46520201. With the bit set, a due read of a
frame buffer always keeps its cycle, so ``mac_valid`` stays high from the
first beat of a frame to its last. Release 2.0 is signed off, so the
change is made in metal only on its routed database (run jumbo_06, which
``make`` rebuilds exactly), with the spare cells that release 2.0 placed
for it (*mollendo-frag integration notes*, section 10.4). No cell is
removed, moved or resized. One part could not be made in metal: the
merges' reservation count of design review C9, which is made with 25
added cells beside the merges, a miss of the metal-only target (section
8). Every other cell and the base layers outside two windows of filler
rows are release 2.0's.

1 Function
==========

Each buffer's write and read choice reads one flag, ``others_seen``, the
merge's registered flag that another buffer of the port holds its slice,
registered once more in the buffer. A due read keeps its cycle when that
flag and a complete frame are present (``keep_read``), and the buffer's
exact ready takes the same flag one cycle ahead, unregistered
(``hold_keep``). The bit is ORed into the merge's flag where it enters the
buffer, ahead of both uses:

.. code-block:: systemverilog

   assign others_any = others_holding | continuous;

The two uses then stay consistent, as in release 2.0. ORing the bit into
the D input of ``others_seen`` alone would make reads keep their cycles
while the ready still expects the write, and the row register would then
take a word while both of its registers hold rows, which loses a row.

Each merge gives its port's buffers one read credit a cycle, and each
credit reserves a slot of the port's output stage until its beat leaves,
or for two cycles when no row came. When a frame ends and no other buffer
of the port has a frame ready, the grant leaves the buffer for one cycle
even if the buffer holds its next frame, and the credit of that cycle
goes to no buffer. With ``mac_ready`` low in bursts, that wasted slot can
delay the second row of the buffer's next frame by a cycle behind its
first, which leaves one cycle without ``mac_valid`` inside that frame
(found by the bench's backpressure phase). The ECO does not remove this
case: the change that does (a credit that no buffer takes reserves no
slot) alters the reservation count's arithmetic, which the synthesized
merge computes from the credit's terms apart, so no cut and join of nets
with spare gates makes it (section 7).

The bit is a new register in ``frag_regs`` in the core domain, written with
the sensor enable (``CONFIG`` byte 1, the same write enable), reset to 0 by
the core reset only, and read back at bit 9. The table below lists the RTL
change (``eco/continuous/rtl.patch``).

=====================  ==============================================================
File                   Change
=====================  ==============================================================
``frag_regs.sv``       register ``continuous`` and its output, read-back at
                       ``CONFIG`` bit 9, ``VERSION`` 0x46520201
``frag_framebuf.sv``   input ``continuous``, ``others_any`` in place of
                       ``others_holding`` in ``others_seen`` and ``hold_keep``
``frag_top.sv``        a register of the bit for each port (``continuous_port``), next to
                       its merge, feeding that port's four buffers
=====================  ==============================================================

The port registers let the bit cross the spine in a cycle of its own
(section 4). They have no reset: the core reset lasts at least 8 cycles
and clears the bit at its first edge, so they hold 0 from its second. The
write acts at core edge E (interface specification, section 5.5). The
port registers take the new value at E + 1, ``hold_keep`` reads it in the
cycle after E + 1 and ``others_seen`` takes it at E + 2, so every due read
keeps its cycle from the third cycle after E. Nothing else changes, so with
the bit clear the design is release 2.0.

2 Port rate
===========

While a buffer is read with the bit set, its slice passes at most the two
rows of its row and staging registers and is then held. Each slice must
pass every word of its frames outside its own buffer's reads, less those
two rows, and the port reads one row a cycle. For four slices of uncut
9,014-byte frames (141 rows, 564 words) four frames then take at least
141 + 556 = 697 cycles, and for 1,514-byte frames (24 rows, 95 words) at
least 24 + 87 = 111 cycles. The table below gives the bounds and the
expected rates, each scaled by the ratio that release 2.0 reached of its
own bound for the same traffic: 452.5 of 479 Gb/s for uncut frames and
448.9 of 492 Gb/s at an MTU of 1,500, whose bound with gaps is 104.6
cycles for four frames by the derivative plan's method (run jumbo_06).

==========================  ================  ================  ==============
Traffic                     Bound, bit set    Expected          Release 2.0
==========================  ================  ================  ==============
Uncut 9,014-byte frames     440 Gb/s          about 415 Gb/s    452.5 Gb/s
MTU 1,500 (1,514 bytes)     464 Gb/s          about 420 Gb/s    448.9 Gb/s
==========================  ================  ================  ==============

Both lie above the target of 400 Gb/s, the uncut case by about 4%. The
bench measured 451.7 and 451.3 Gb/s at an MTU of 1,500 and 437.8 Gb/s on
each port for uncut frames (run eco_02). The uncut rate lies near its
bound because most of a slice's frame passes while other buffers are read;
at an MTU of 1,500 the rate is set by the slices, as in release 2.0, and
holding a slice during its own buffer's reads costs nothing measurable.

3 Gates
=======

The nets below were found in release 2.0's routed netlist by tracing from
the registers that the RTL names, and the address decodes by evaluating
every net that depends on the read address alone. Each buffer's
``others_holding`` arrives from the merge's flop (``QN``, inverted) through
one inverter in the merge, whose output feeds exactly the two AND gates of
``others_seen`` and ``hold_keep`` in the buffer. Each read data register's
next value is an AO21 whose single term (pin B) comes from an inverter and
had 236 ps (bit 0) and 352 ps (bit 9) of setup slack at SS, against 175
and 168 ps on its AND term. The table below lists the nets that the ECO
uses.

=============================  =======================================  ======================
Signal                         Net (driver)                             Polarity
=============================  =======================================  ======================
write enable of byte 1         ``u_regs/_01678_`` (``u_regs/_05334_``)  true
its complement                 ``u_regs/_01677_`` (``u_regs/_05333_``)  true
``write_data[9]``              ``u_regs/_00020_`` (register ``QN``)     inverted
core reset                     ``net15438`` (reset buffer tree)         inverted (1 in reset)
read address is 0              ``u_regs/_01661_`` (``u_regs/_05317_``)  inverted
read address is 1              ``u_regs/_04559_`` (``u_regs/_08287_``)  inverted
read data single terms         inputs of ``u_regs/_08291_`` (bit 0)     inverted
                               and ``u_regs/_08443_`` (bit 9)
``others_holding`` of buffer   output of the merge's inverter           true
=============================  =======================================  ======================

The new registers store ``continuous`` and give its complement on ``QN``
(written ``c_n`` below), as every scan flop of the design does. With
``we`` the byte-1 write enable, ``wd_n`` the inverted write data, ``r_n``
the active-high reset and ``b_n`` a read data register's inverted single
term, the functions are as in the table below.

==============================  ============================================  ============================
Function                        Gates                                         Spare cells
==============================  ============================================  ============================
next state                      ``t_n = AO22(we, wd_n, we_n, c_n)``,          ``spare_registers_0``
                                ``D = NOR2(r_n, t_n)``                        ``AO22x1_7``, ``NOR2x1_3``
register ``continuous``         ``SDFHx1``                                    ``spare_registers_0_SDFHx1_10``
port registers                  ``D = INV(c_n)``, ``SDFHx1``                  ``spare_merge_west_0`` and
                                                                              ``spare_merge_east_0``:
                                                                              ``INVx2_5``, ``SDFHx1_10``
``others_any`` of buffer k      ``NAND2(INV(others_holding), c_n)``           ``spare_buffer_k_0``
                                drives the two AND gates                      ``INVx2_5``, ``NAND2x1_1``
read-back, ``CONFIG`` bit 9     ``B = OAI21(config_n, c_n, b_n)``             ``spare_registers_0_OAI21x1_8``
``VERSION`` bit 0               ``B = NAND2(b_n, version_n)``                 ``spare_registers_1_NAND2x1_1``
repeaters of ``c_n``            ``BUFx4``                                     section 4
==============================  ============================================  ============================

The next state is ``c = ~r_n & (we ? wd : c)``, since ``t_n`` is the
complement of the multiplexer. The NAND2 gives ``others_holding | c``. The
OAI21 gives ``B | (address is 1 & c)`` and the NAND2 of bit 0 gives
``B | address is 0``, each in place of the inverter that drove B, which is
left without a load, as is the merge's inverter's old pair of loads. The
read data registers sit behind their clock gate and take ``read_value``
directly. The ECO uses 13 spare cells of the registers, merge and
allocator groups and 17 of the buffer groups, 30 of the 176 spare logic
cells.

Equivalence checking proves the ECO's netlist equal to the resynthesized
RTL register by register. The three spare flops keep their names
(``spare_registers_0_SDFHx1_10`` for ``u_regs.continuous``,
``spare_merge_west_0_SDFHx1_10`` and ``spare_merge_east_0_SDFHx1_10`` for
``continuous_port[0]`` and ``[1]``), since a renamed cell would count as
removed and added; the check matches them to the RTL's registers by their
next-state functions.

4 Nets, repeaters and placement
===============================

``c_n`` runs east along the lower spine row (y 160 um) through spare
``BUFx4`` cells no more than 230 um apart, to the port registers at the
merges' groups, each of which drives its port's four buffer groups
through the ``BUFx4`` of its own group. The table below lists the
drivers and loads.

=======================================  =====================================================
Driver                                   Loads
=======================================  =====================================================
``spare_registers_0_SDFHx1_10`` ``QN``   ``AO22x1_7``, ``OAI21x1_8``, ``spare_registers_0_BUFx4_9``,
                                         next scan element
``spare_registers_0_BUFx4_9``            ``spare_buffer_1_0_BUFx4_9``
``spare_buffer_1_0_BUFx4_9``             ``spare_merge_west_0_INVx2_5``, ``spare_allocator_0_BUFx4_9``
``spare_allocator_0_BUFx4_9``            ``spare_merge_east_0_INVx2_5``
port register ``QN`` (each port)         its group's ``BUFx4_9``, next scan element
port group's ``BUFx4_9`` (each port)     NAND2 of the port's four buffer groups
=======================================  =====================================================

The path from the register to the east port register crosses about 610 um
in one cycle, with nothing after it. The path from a port register to its
buffers' ready registers is one clock-to-output, one ``BUFx4``, at most
about 240 um of wire, the NAND2 and the buffer's existing ready logic. The
merge's inverter, a stronger driver than the merge flop's ``QN``, drives
the wire to the buffer's group. In release 2.0 the ready registers had 67
to 107 ps of setup slack at SS over all their paths, and the paths through
the ``others_holding`` gates 307 to 427 ps.

A spare input leaves the tie net that held it low, which is routed again.
Where that net drove that input alone (the flow split the shared tie net
of each group for some inputs), it keeps its tie cell and loses its wire,
so that the tie cell stays connected: sign-off counts a cell with no
connection at all as removed. The outputs are connected to new nets. The nets
touched are the registers' D and ``QN`` nets, ``t_n``, the repeater nets,
the eight flags and the eight buffer nets, the read-back terms and the
nets that gain a load (the write enables, the data, the reset and the
decodes), the split scan nets and the tie nets: 82 in the final run. Those
lose their wires and are routed again by incremental global and detailed
routing, which may also move neighbouring wires. The bound on rerouted
nets in the ECO's sign-off configuration is 400.

5 Clock, reset and scan
=======================

The spare flops' clock pins were joined to the core clock before the tree
was built, so the three registers are sinks of release 2.0's tree and the
tree does not change. They have no reset pin; the core reset enters the
bit's next state synchronously, as for every register of ``frag_regs``.
Each register joins the chain of a flop on its own clock leaf, after that
flop and ahead of the chain's next element, so that the shift path into it
has no skew, and takes that flop's scan enable. Three chains grow by one
flop each. The longest chain of the top's own flops is 265, against the
limit of 350. The scan shift check counts the taken spares as chain flops
(``--taken``), and the floorplan check reads release 2.0's placed layout,
whose placement the ECO keeps.

6 Hold and repair
=================

Hold repair stays in metal. A short path found after routing is fixed by
choosing another chain link or another repeater order, or by a spare cell,
never by a new buffer. The new paths into the registers leave from
registers at least 60 um away or, for the scan inputs, from a flop on the
same clock leaf.

7 Tests and sign-off
====================

The bench patch (``eco/continuous/tb.patch``) keeps release 2.0's twelve
runs and ends six of them with a phase with the bit set: the workload at an
MTU of 1,500, uncut 9,014-byte frames, MAC backpressure inside frames, a
set and a clear in mid-traffic, and each reset alone in mid-traffic with an
access in the first cycle after it; the register run checks the read-back
and ``VERSION`` (*mollendo-frag verification*, section 5). Each phase
counts the cycles with ``mac_valid`` low inside a frame on each port, which
must be 0, and the rate phases give the rates as figures. A failing case
runs the rate phase on release 2.0's RTL, where the bit reads 0 and the
gaps remain.

The ECO's sign-off configuration (``signoff/frag_top_continuous.toml``)
includes the locked limits of the 16 KB buffer top, and its ``[frozen]``
table starts from release 2.0's final layout and keeps ports, pins, pin
order, outline, placement, base layers and the clock tree. Its goals are
no cell added, removed, moved or resized, at most 400 nets rerouted, the
rates of section 2 at least 400 Gb/s on each port, and no gap inside a
frame. Equivalence checking compares the ECO's netlist with the patched
RTL resynthesized. Every own check of release 2.0 runs on the ECO's layout.

The case of section 1 (a frame that follows another frame of the same
buffer under backpressure) is design review C9. Its fix could not be made
with spare gates; section 8 gives the four attempts and the change with
added cells. The goal on added cells (at most 0, the metal-only target)
therefore fails and stays in ``signoff/pending``, and the ``[frozen]``
table excepts the added cells and the filler rows round them from the
base layers, with that reason; every other frozen item is kept whole.

8 The merges' count (design review C9)
======================================

With the bit set and ``mac_ready`` low in bursts, a frame that follows
another frame of the same buffer, with no other buffer of the port ready,
lost one cycle of ``mac_valid`` after its first beat: the merge's credit
in the hand-over cycle, which no buffer takes, reserved an output slot for
two cycles. The RTL fix (``eco/continuous/rtl.patch``, ``frag_merge.sv``)
gives each merge its port's register of the bit and gates the credit:

``kill = continuous & handover & (following == 0)``, the credit register
takes ``credit_next & ~kill`` and the count ``reserved_left +
(credit_next & ~kill)``. The read grant is unchanged, since in that cycle
no buffer is granted next. Release 2.2 takes ``kill = continuous &
(grant_next == 0)``, which also covers the cycle after such a hand-over
(*mollendo-frag release 2.2 notes*, section 1).

Four attempts with spare gates failed:

===  =========================================================  ===========================================
No.  Way                                                        Result
===  =========================================================  ===========================================
1    credit gated by the OR of the next grants, second group    setup -56 ps at the east merge's count
2    the same with one inverter fewer                           setup -40 to -72 ps
3    credit gated by the hand-over                              timing met; equivalence failed on three
                                                                count registers: synthesis took the count
                                                                apart into its terms (free slot, leaving
                                                                beat), which no cut and join changes
4    the count's next state rebuilt beside the synthesized one  setup -490 ps (west ``reserved[0]``)
     from 17 spare gates a merge (two NAND2 from buffer
     groups), chosen by ``kill`` bit by bit
===  =========================================================  ===========================================

The fourth way is the one that equivalence allows, and it fails on place
and drive. The hand-over arrives 480 ps into the 941 ps cycle (it comes
from the buffers' last-row flags), so ``kill`` has about 300 ps to reach
three multiplexers and the registers. The west merge's first spare group
stands 90 um from its count, and its second holds one AO22 and one OAI21,
while three multiplexers are needed there; the east merge's groups stand
50 um away on both sides. An x1 spare gate driving 90 to 100 um took 126
to 220 ps at the slow corner in that trial, and the following registers'
outputs, loaded with the wire to the buffer groups, rose to slews of 290
ps.

The change is therefore made as ECO 1 was, with added cells, by the same
scripted stage (``flow/eco/eco_continuous.tcl``) after the spare-cell
part. Each merge gets the cells below, in its count's fenced region at
the middle of the count's registers; filler and decap cells leave a window
of 12 um by six rows round that point, the new cells are legalized with
every other cell locked, and the window is filled again.

============================  =================  ==============================================================
Cell (``eco_c9_<merge>_``)    Kind               Function
============================  =================  ==============================================================
``none``                      AND4x1             ``following == 0``, from the registers' QN
``running``                   NOR2x1             the port's bit and not in reset
``armed_n``                   NAND2x1            not (both)
``kill``, ``kill_n``          NOR2x1, OR2x2      with the hand-over's complement, the latest term
``credit``                    AND2x2             the credit register's next state and ``kill_n``
``left0`` (east only)         INVx1              ``reserved_left[0]`` from the synthesized complement
``left1``                     INVx1              ``reserved_left[1]``
``borrow2``, ``left2``        AND2x2, XNOR2x1    ``reserved_left[2] = reserved[2] ^ (~reserved[1] & borrow)``
``reserved0`` to ``2``        AO22x1             ``kill ? reserved_left : the synthesized next state``
============================  =================  ==============================================================

That is 13 cells at the east merge and 12 at the west, where
``reserved_left[0]`` stands uninverted in the synthesized count: 25 in
all, the bound of this section. The nets of the synthesized count that
the cells read (the reset term, the hand-over's complement, the borrow into
bit 1 and the bits of ``reserved_left``) were found by evaluating every net
of each merge's count on random values of its registers and inputs in
release 2.0's netlist, and the stage checks the kind of gate that drives
each. Equivalence checking of the ECO's netlist with the resynthesized
RTL proves the new next states.
