.. ----------------------------------------------------------------------
.. top_08_grid_fixes.rst
.. Fixes of the first sign-off: regions, grid, via stacks
.. ----------------------------------------------------------------------

=================================================
top_08: region bands, a denser grid, via stacks
=================================================

The misses of run top_07 were worked on trial layouts in a second build
folder (``make -f tools/top.mk TOP_BUILD=build/top_flow_b frag_top-final``)
and judged with ``signoff run signoff/frag_top.toml -D flow=FOLDER --only
...`` into folders of their own. The steps are listed in the table below:
setup at SS from sign-off where it ran (else the flow's own figure, marked
f), the electrical check, the static drop at the worst slice pin, and the
detailed-route violations left.

==================================================  ========  ============================  ==============  =======
Layout                                              Setup SS  Electrical                    Drop VDD / VSS  Route
==================================================  ========  ============================  ==============  =======
top_06 (sign-off of top_07)                         +7.6      14 pins, worst 0.401 ns       2.66 / 2.54 %   0
Regions inclusive                                   -9.9 f    slice scan_out 0.391 ns       not run         0
Repair slew margin 20%                              -9.8 f    slice scan_out 0.412 ns       not run         0
Regions 6 um short of the slice rows                -12.1 f   no slew over the limit        not run         0
and slice buffer at 35 ps, M8 M9 2 um, bumps 30 um  pass      pass                          2.48 / 1.59 %   0
and M7 pair every 5.4 um, half-covered bump pins    +18.3 f   id_value[5] 0.367 ns, 2 pins  1.78 / 1.44 %   0
and via stacks limited, M7 pair every 2.7 um        -13.8     pass                          1.28 / 1.26 %   1
M7 pair every 3.6 um (kept)                         pass      u_regs/_7522_/A2 0.3219 ns    1.47 / 1.35 %   0
and repair slew margin 10%                          -31.4 f   not run                       not run         not run
==================================================  ========  ============================  ==============  =======

Region bands. The slice pins of column 0 (x 39 to 81 um) and the ``in_``
pins of column 1 lie over the register and allocator regions. The first
buffer behind a slice's scan outputs could only stand at the region's
edge, 40 um off, and the slice's weak output pin then broke the 320 ps slew
limit. A region of the inclusive kind did not help (the buffers still stood
at x 100.0 um), nor did a slew margin. With the regions 6 um short of each
slice row the buffers stand at the pins.

Grid. Sign-off reads M9 at 0.4 ohm a square. The spine's cells saw at most
10 mV, but a slice's pins read 14 mV below the top's rows beside it, so the
feed over the slices mattered most: the M7 straps that take the M8 mesh
down to the slices' M6 pins. M7 allows no strap wider than 0.544 um, so the
straps were made denser. A pair every 2.7 um met the drop with room
(1.28%), but took two fifths of the M7 tracks that the stream lanes cross
the north row on, and setup missed by 14 ps on 16 of them. A pair every
3.6 um meets both, the drop by a narrow 0.03%.

Via stacks. The drc misses of top_07 lay in the grid generator's M5 to M8
stacks. With a cut pitch of 0.078 um and at most four rows the kit's deck
on two 25 um windows of the trial GDS (one where top_07 found 614 V6 and 8
M6 markers, one at the M6.W.3 markers beside the keep-out) finds none of
the three rules.

Slice clock. One ``BUFx4`` ahead of a slice pin adds about 40 ps at SS. With
a threshold of 20 ps, a slice left 15 ps after the top's registers took its
scan outputs to -12.1 ps, so a buffer now goes in only where the pin is
more than 35 ps early.

The layout of the last kept row was built again in the flow's own folder
and judged once more (run top_09). Not run on the trial layouts: the whole
drc deck, the bench and the gate-level simulation.
