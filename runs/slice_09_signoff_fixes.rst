.. ----------------------------------------------------------------------
.. slice_09_signoff_fixes.rst
.. Sign-off misses of slice_08 mended, grid refined
.. ----------------------------------------------------------------------

==========================================
slice_09: sign-off misses mended, M5 grid
==========================================

Three changes followed the first sign-off run (slice_08), and the slice was
built again from the checkout with ``make -f tools/flow.mk THREADS=8
frag_slice-final frag_slice-views`` after each. With the third, the netlist
was synthesized anew from RTL commit e4cf979, which removed 97 registers
(6,554 flops in 20 chains of 327 or 328).

The scan stitch now puts a ``BUFx2_ASAP7_75t_R`` between the last flop of a
chain and a ``scan_out`` port that has no port buffer of its own.
``--only electrical,clocks,slack --out build/signoff/slice.electrical``
then passed ``port_buffers``.

The SRAM clock buffers are now ``BUFx12f_ASAP7_75t_R``, kept from repair
and placed halfway between the leaf buffer whose input net feeds them and
the SRAM's pin edge. The worst SRAM clock slew at SS fell from 177 to 48 ps,
and the SRAMs are clocked 15 to 50 ps before the mean of the registers
(243 to 277 ps against 291 ps at SS). A tree aim of 40 ps raised the slew
inside the tree to 85 ps at two upper buffers and was not kept; 45 ps is.

The first whole run with ``--record`` after these two changes failed the
static IR drop::

   FAIL  ir           0 of 2 items passed, 269 s
           fail drop/VDD: 0.64457 % (at most 0.5), 4.51 mV at clkbuf_0_clk (78.786, 27.27)
           fail drop/VSS: 0.61614 % (at most 0.5), 4.31 mV at clkbuf_leaf_2_clk (137.592, 23.76)

Both places lie just east of an SRAM (the east edges of banks 1 and 2 are at
76.8 and 136.0 um). The M5 strap pairs every 5.4 um fell over the SRAM or
its halo there, so the rows from 77.9 and 137.0 um were fed from one pair
only, 4.3 and 4.5 um east, and the clock buffers at the row ends drew their
current along the M2 rails. The first run had the same grid and passed at
0.43% because no large tree buffer stood there. The M5 pitch was halved to
2.7 um. ``--only ir,slack,routing --out build/signoff/slice.ir`` then read
0.30%, and the setup slack at SS fell from +36 to +18 ps. The whole run
with ``--record`` that followed passed every check but ``record``, which
failed only on its pending row, since the run had recorded the figures.
With the row removed, the next whole run (8 minutes) gave::

   SIGNOFF PASS frag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table below compares the runs (sign-off figures, func mode).

==============================  ==============  ==============  ==============
Figure                          slice_08        SRAM clocks     M5 at 2.7 um
==============================  ==============  ==============  ==============
RTL commit                      41939c4         41939c4         e4cf979
Setup slack at SS               +52.5 ps        +35.8 ps        +18.3 ps
Hold slack at FF / TT / SS      +9.0 / +17.5    +8.9 ps         +9.9 / +19.3
                                / +26.4 ps                      / +31.6 ps
Static IR drop (VDD)            0.43%           0.64% (fail)    0.30%
port_buffers                    10 ports        pass            pass
Worst SRAM clock slew at SS     177 ps          54 ps           48 ps
Clock skew / port skew          25.0 / 16.1 ps  not read        32.5 / 22.3 ps
Power at TT                     39.8 mW         39.6 mW         39.8 mW
Wire length                     249,905 um      249,620 um      252,588 um
==============================  ==============  ==============  ==============

The SRAM clock slews come from a session of the flow's own on the routed
database and its extraction at SS, not from sign-off. Figures through the
SRAMs rest on its typical-only view, derated by 10%, so they are estimates.
