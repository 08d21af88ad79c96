.. ----------------------------------------------------------------------
.. slice_05_twenty_chains.rst
.. Slice placed with twenty scan chains
.. ----------------------------------------------------------------------

======================================
slice_05: twenty scan chains, placed
======================================

The first synthesis (slice_01) gave 6,752 flops, which need 20 chains of at
most 350, and the slice had 12 scan port pairs, so the floorplan check
failed on every chain (562 or 563 flops). The port list was widened to 20
pairs (commit e584b32), and the flow now stitches 20 chains (commit
3815a49). The slice RTL of commit 41939c4 was synthesized and placed from
the repository with::

   make -f tools/flow.mk frag_slice-place frag_slice-timing frag_slice-check \
     frag_slice-early frag_slice-image frag_slice-views

The floorplan check passes::

   pins: 423 of 423 on the south edge, M3/M5, 35 um from its ends
   M6 bands: 9 over the full width, 33.3% of the height, widest gap 7.04 um
   scan chains: 20 of lengths 332 333 332 333 ... 333, 6651 of 6651 scan flops
   check_slice_floorplan: PASS

Placed timing at SS (func constraints, ideal clocks, placement wires) misses
by 12.3 ps on five endpoints, all arithmetic::

   u_csum.header_total[20]$_DFFE_PP_/D   871.4  883.7  -12.3 (VIOLATED)
   u_ring.words_left[10]$_DFFE_PP_/D     880.2  888.8   -8.6 (VIOLATED)
   u_csum.l4_total[18]$_DFFE_PP_/D       871.6  874.6   -3.0 (VIOLATED)
   u_csum.l4_total[20]$_DFFE_PP_/D       851.6  853.6   -2.0 (VIOLATED)
   u_csum.l4_total[28]$_DFFE_PP_/D       871.9  873.0   -1.1 (VIOLATED)
   in_ready (output)                     313.0  306.9    6.1 (MET)

The first path runs from ``u_csum.s2_first`` through a BUFx5 of high
fan-out, two FAx1 rows of the header sum and a carry chain of four MAJ
cells (19 levels). The second runs from ``u_ring.record_pointer[2]``
through the record select (OR4, OA222, AO32, 8 levels, 460 ps) into the
subtraction of ``words_left``. The output ``in_ready`` has 6.1 ps left of
its 313 ps. The early sign-off (``signoff run signoff/frag_slice.toml
--early``) passed lock, placement taps, exceptions, constrained and sdc.

The table below compares the placement with 12 and 20 chains and gives the
spread over placement seeds on the same netlist.

=============================  ==========================  ==========================
Figure                         slice_04 (12 chains)        slice_05 (20 chains)
=============================  ==========================  ==========================
Scan chains                    12 of 554 to 555            20 of 332 to 333
Floorplan check                fails on chain length       passes
Ports on the south edge        407                         423
WNS seed 1 / 2 / 3             +8.2 / +25.3 / (not run)    -12.3 / -19.9 / +9.6 ps
TNS seed 1                     0                           -27.0 ps
Cells with SRAMs (um2)         9,628                       9,610
SLVT share                     4.4%                        5.4%
=============================  ==========================  ==========================

The netlists differ by the 16 new scan ports only, so the change between
the runs is placement noise of about 30 ps, larger than the margin. The
arithmetic paths above are left to the RTL or to timing repair after the
clock tree, which is not run yet. Routing, the tree and the sign-off of the
layout were not run.
