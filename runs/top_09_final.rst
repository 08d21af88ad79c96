.. ----------------------------------------------------------------------
.. top_09_final.rst
.. Routed top after the fixes, checks of top_07 run again
.. ----------------------------------------------------------------------

=====================================================
top_09: routed top after the fixes, sign-off again
=====================================================

The flow of commit 5adc34b (the kept row of run top_08: region bands, M8
and M9 straps of 2 um, bumps every 30 um, an M7 pair every 3.6 um over the
slices, limited via stacks) was run from a clean folder with
``make -f tools/top.mk TOP_THREADS=6 frag_top-final frag_top-def``. It
reproduced the trial layout exactly. The checks that failed in run top_07,
and those that the new grid and placement could move, were run again with
``signoff run signoff/frag_top.toml -j 6 --only structure,crossings,
electrical,ir,slack,clocks,routing,lvs,drc --out build/signoff/frag_top.fix``.

The run ended ``SIGNOFF FAIL``, but only on pending rows of the earlier
list that nothing failed under any more (structure, crossings, ir and drc
rows, removed since); electrical is open on the row below. Sign-off read
+10.2 ps of setup and +10.1 ps of hold. The results are listed in the table
below.

===========  ========  ========================================================
Check        top_07    top_09
===========  ========  ========================================================
structure    fail      pass (both lists under ``[[allow]]``)
crossings    fail      pass (reset entry of scheme other in shift)
electrical   fail      1 pin over: u_regs/_7522_/A2 0.3219 ns against 0.32 at SS
ir           fail      pass: VDD 1.47%, VSS 1.35%, VDDA 0.13% (share 1.5%)
slack        pass      pass, all modes and corners
clocks       pass      pass
routing      pass      pass
lvs          pass      pass
drc          fail      pass: no rule beyond a stock block's on the 476 sampled windows
===========  ========  ========================================================

The flow's own figures on the final layout are listed in the table below.

=====================================  =============================
Figure                                 top_09
=====================================  =============================
Setup WNS, TNS at SS                   +16.9 ps, 0
Hold WNS, TNS at FF                    +9.4 ps, 0
Detailed-route violations              0
Signal wire                            1,072,488 um
Standard cells                         32,267 cells, 4,592 um2 (fill and taps aside)
Hold buffers                           5,708
SLVT share                             11.8 % of cells
Bumps                                  114 VDD, 114 VSS, 2 VDDA
=====================================  =============================

The one slew miss is a single net from the allocator's ``INVx11`` at x 314
um to the register read multiplexer at x 98 um, 216 um with no repeater;
its far end reads 0.3219 ns on extracted wires. A repair slew margin of 10%
cured nothing of note and cost 48 ps of setup (-31.4 ps, run top_08), so a
repeater halfway, as an ECO on the routed database, is the next step.

The project's keep-out check (``make keepout-wires``) finds 19 other nets
below M8 over the sensor's keep-out. They enter the open pin corridor from
the lane above it and turn back, which its blockages allow. Slots one wire
wide over each sensor pin on M5, with M1 to M4, M6 and M7 closed over the
corridor, kept them out on a trial layout, but detailed routing then left
107 violations (shorts on M6 and M7 where the pin nets leave the slots into
the lane) and setup missed by 16.6 ps, so that change was not kept.

Not run again: the bench, gate-level simulation, coverage, mutants,
equivalence and rtl (netlist-level checks of the same RTL, passed in run
top_07), power apart from the drop, levels and record.
