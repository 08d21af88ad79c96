.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for placing mollendo-frag in the chip
.. ----------------------------------------------------------------------

===============================
mollendo-frag integration notes
===============================

mollendo-frag is delivered as one hard block, ``frag_top``, with eight
``frag_slice`` blocks and the droop and temperature sensor inside it. This
document lists what the chip must provide around it and the views that are
handed over. Ports, registers and behaviour are given in *mollendo-frag
interface specification*. ASAP7 has one set of extraction rules, so one
parasitics file serves every corner.

1 Views
=======

The hand-off views of each level are written by ``make handoff`` into
``build/handoff/``. They are listed in the table below. Views that rest on
the typical-only SRAM model carry its 10% derate.

==============  ===================================  ====================================
View            frag_top                             frag_slice
==============  ===================================  ====================================
GDS             ``frag_top.gds`` (slices merged)     ``frag_slice.gds``
LEF abstract    ``frag_top.lef``                     ``frag_slice.lef``, M6 bands open
Liberty         ``frag_top_{ss,tt,ff}.lib``          ``frag_slice_{ss,tt,ff}.lib``
Netlist         ``frag_top.v``                       ``frag_slice.v``
Parasitics      ``frag_top.spef``                    ``frag_slice.spef``
Constraints     ``frag_top_func.sdc``,               ``frag_slice_func.sdc``,
                ``frag_top_shift.sdc``               ``frag_slice_shift.sdc``
==============  ===================================  ====================================

The sensor's own views (``views/droop_temp_sensor/``: LEF, Liberty at SS, TT
and FF, behavioural model with its package, ports-only stub) are written
from its data sheet and replace nothing of the analog team's layout. The
sensor's GDS is merged by the chip team.

2 Placement in the chip
=======================

The block is about 820 by 290 um. Streams enter on the north edge, the MAC
outputs leave on the south edge and AXI4-Lite is on the west edge. ``clk``
enters at the middle of the north edge. The block uses M1 to M7 for signals
and M8 and M9 for its grid, and expects the chip's bump array above it (the
bump positions are given in *frag_top layout*, section 6). ``VDDA`` (0.7 V)
needs two bumps of its own beside the sensor, kept off the core grid. The
sensor shares ``VSS`` with the core.

3 Clocks and resets
===================

``clk`` is the only clock input. The AXI master must run on ``clk`` and
sample and drive the AXI4-Lite ports only at the edges that ``axi_phase``
marks. ``rst_n`` and ``axi_rst_n`` are asynchronous, active low, at least 8
cycles of ``clk`` long. ``rst_n`` must also reset the stream logic of the
encapsulation stage and of both MACs, because a core reset cuts off frames on
both streams (interface specification, section 5.4).

4 Timing budgets
================

The port budgets at the block boundary count from the mean clock arrival at
the block's registers. They are listed in the table below.

==========================  =========  ==========  ==================================
Ports                       Input      Output      Clock
==========================  =========  ==========  ==================================
``enc_*``, ``mac_ready``    425 ps     -           ``clk``
``mac_*``, ``enc_ready``    -          375 ps      ``clk``
``axi_phase``               -          375 ps      ``clk``
``s_axi_*``                 850 ps     850 ps      ``axi_clk`` (edges marked by
                                                   ``axi_phase``)
``scan_*`` in ``shift``     3,000 ps   3,000 ps    ``clk`` at 10 ns
==========================  =========  ==========  ==================================

5 Rate
======

Each slice takes and gives 136 Gb/s. A MAC port carries one frame at a time
at the rate of the slice that sends it, so each port carries at most
136 Gb/s and the two ports together 272 Gb/s (design review R1).

6 Test
======

Scan is full. ``scan_en`` high shifts every register on ``clk`` at up to
100 MHz. ``scan_in`` and ``scan_out`` have 180 lanes: 20 for each slice
(lanes 20 s to 20 s + 19) and 20 for the top's own chains, each chain at
most 350 flops long.
