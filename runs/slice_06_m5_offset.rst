.. ----------------------------------------------------------------------
.. slice_06_m5_offset.rst
.. M5 strap offset against the SRAM edges
.. ----------------------------------------------------------------------

=================================
slice_06: M5 strap offset tried
=================================

With the M5 straps at an offset of 0.3 um (pitch 5.4 um), a strap pair
straddles the east or west edge of each SRAM, where it overlaps the SRAM's
M4 supply stripes by only 0.04 um. The grid step then leaves out 109 vias
between M4 and M5 at those edges and warns of each. The other straps over
every SRAM connect, and the grid check finds all VDD and VSS shapes joined.

Offsets of 1.2 and 2.7 um keep every pair clear of the SRAM edges and give
no warning. The slice of slice_05 (RTL commit 41939c4) was placed with each
offset at three seeds of global placement and timed at SS as before. The
table below gives the setup WNS and TNS.

========  ===============  ===============  ===============  =========
Offset    Seed 1 (ps)      Seed 2 (ps)      Seed 3 (ps)      Vias left
========  ===============  ===============  ===============  =========
0.3 um    -12.3 / -27.0    -19.9 / -58.3    +9.6 / 0         109
1.2 um    -29.2 / -83.2    -21.0 / -59.5    -29.9 / -54.8    0
2.7 um    -54.4 / -178.6   -20.8 / -57.6    -32.5 / -58.6    0
========  ===============  ===============  ===============  =========

The spread between seeds (up to 35 ps) is as large as the difference
between offsets, but all six placements with the shifted straps came out
worse than the mean of the stock offset, so the grid keeps 0.3 um and its
missing edge vias. The closest paths stayed the same arithmetic ones
(``u_csum.l4_total``, ``u_csum.header_total``, ``u_ring.words_left``,
``u_ring.read_pointer``, ``u_ingress`` drop cause). The cause of the
difference was not found; the M5 straps change the placer's routing
estimate near the pins, which is the likeliest one. Static IR drop was not
run, so the effect of the 109 vias on it is not known.
