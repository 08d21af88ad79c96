.. ----------------------------------------------------------------------
.. top_06_route.rst
.. First routed top: scan, clock tree, routing and GDS
.. ----------------------------------------------------------------------

=====================================
top_06: first routed top with GDS
=====================================

The top of RTL commit 68e4ce3 (20 own scan chains) was taken from synthesis
to a merged GDS with the slice views and GDS of run slice_09, by
``make -f tools/top.mk TOP_THREADS=6 frag_top-final`` at commit ea9aca1.
The whole flow takes about five minutes on six threads. Four causes were
found and mended on the way, in this order.

Crosstalk buffering. The router's repairs also buffer nets into and over
hardened blocks against crosstalk, which no limit asks for::

   [INFO RSZ-9972] Found 13112 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 19179 buffers in 16543 nets.

That took global-route setup from -63 ps after the tree to -282 ps and left
overflow near the keep-out. With those cures off, global route reached
-93.5 ps.

Buffer chains. The misses that were left ran from the north-edge stream
ports to south-row slice pins, through chains of slew buffers a few
microns apart that repairs at successive stages had left::

   enc_data[242] (in)                          1131.1
   load_slew19758 .. load_slew17287 (7 cells)  1324.3   small loads, 17 to 44 ps each
   u_slice[1].u_slice/in_data[114]             1354.1   slack -128.3

Removing every buffer that only drives the next one within 10 um moved the
placement estimate on that database from -64 to -34 ps (TNS -2,401 to -195
ps), and the enc_data[242] path to +14 ps. The removal runs before the
repair after the tree and again after the repair on global routes.

MAC handshake pins. ``mac_ready[0]`` stood at the west end of port 0's
span (x 6 um), 250 um from its merge, and enables the merge's clock gates,
whose clock comes 170 ps ahead of the mean (-50.6 ps on global routes). The
handshake lanes now lead the share of the column that holds the merge.

M8 straps across the spine edges. Detailed routing left 61 violations, all
at y 107.58 and 182.35 um (the spine's edges) on M5 and M6: the M8 straps
at offset 2.0 um crossed both edges, and their M5 to M8 via stacks stood
beside the slice pins. With the offset at 4.17 um detailed routing ends
with no violation.

The figures of the runs on the way are listed in the table below (setup at
SS, hold at FF, the flow's own timing).

========================================  ========  ========  ==========  ==========
Run                                       Tree WNS  GR WNS    GR TNS      Route
========================================  ========  ========  ==========  ==========
Crosstalk cures on                        -63.2     -282.0    -124,581    not run
Cures off, one buffer at each slice pin   -17.4     -93.5     -801        not run
Slice pins buffered only 20 ps early      -36.0     -128.3    -6,507      not run
Buffer chains removed                     -28.0     -50.6     -4,588      61 viol.
MAC pins moved, M8 offset 4.17            +18.7     -39.1     -247        0 viol.
scan_en setup off in placement (top_06)   +28.5     -23.5     -80         0 viol.
========================================  ========  ========  ==========  ==========

Two further settings came from these runs. Clocking the slices 75 ps after
the top's registers helps the stream inputs but took the slices' scan
outputs, which go straight to south-edge ports, to -106.5 ps after the
tree, so the slices are balanced to within half a buffer's delay. The
placement repair after the scan swap spent its effort on ``scan_en`` into
every scan flop and clock gate (-293 ps), which is held low in ``func``;
its setup is now no path in placement.

The final figures of top_06, on extracted parasitics read for each corner,
are listed in the table below.

=====================================  =============================
Figure                                 top_06
=====================================  =============================
Setup WNS, TNS at SS                   +7.2 ps, 0
Hold WNS, TNS at FF                    +6.7 ps, 0
Setup at FF, hold at SS                +181.5 ps, +36.0 ps
Global-route overflow                  0 (80 edges over the adjusted capacity, all with free tracks)
Detailed-route violations              0
Signal wire                            1,089,675 um
Standard cells                         31,945 cells, 4,572 um2 (fill and taps aside)
Hold buffers                           5,297
SLVT share                             10.6 % of cells
Scan chains                            20 of 289 to 290 flops
Clock latency of the top's registers   about 500 to 690 ps at SS
=====================================  =============================

The closest setup endpoints are behind ``mac_ready``: ``u_merge_east``'s
``mac_valid`` register (+7.2 ps) and ``u_merge_west``'s clock-gate enables
(+17.5 ps). These paths run from a port with a 425 ps budget through the
merge's ready logic to clock gates whose clock arrives early. A register
stage on ``mac_ready`` with a one-beat skid buffer in ``frag_merge`` would
remove them from the port budget; that is an RTL change and was not made.

The floorplan check passes (21 of 21 items, the chains traced from port to
port). Not run here: sign-off (run top_07), a picture of the routed top.
