.. ----------------------------------------------------------------------
.. top_03_floorplan_check.rst
.. Floorplan check of the top seen failing on a faulty placement
.. ----------------------------------------------------------------------

==========================================
top_03: the top floorplan check must fail
==========================================

``flow/checks/check_top_floorplan.py`` passes on the placed top of run
top_02 (19 passed, 0 failed). To see it fail, it was run on
``tests/cases/checks/top_floorplan_bad.def``, a placed top written by hand
with six faults: the sensor turned a quarter (R90), a buffer inside its
keep-out, no placement or routing blockages, ``mac_valid[0]`` on the north
edge, slice 7 in R0 in the south row, and a 15 um channel between slices 4
and 6::

   make -f tools/top.mk frag_top-check-selftest

It exits 1 with 14 items failed, each fault named::

   FAIL sensor/orientation: u_sensor is R90, R0 or MX allowed
   FAIL keepout/cells: 1 cells in the keep-out (377.504, 119.976, 442.504, 169.976), first u_alert/stall_buffer
   FAIL keepout/placement_blockage: a placement blockage covers the keep-out
   FAIL corridor/M1: gap (377.504, 119.976, 442.504, 169.976): one rectangle True, over the pins False, ...
   FAIL pins/sides: 3 pins, north 1, south 0, west 1; misplaced 1, first mac_valid[0] on north
   FAIL slices/orientation: 8 slices, north row R0, south row MX; not so: u_slice\[7\].u_slice R0
   FAIL channels/width: 6 channels, widest 15.000 um, limit 12.0
   FAIL units/places: no cells of u_idalloc/, u_merge_west/, u_merge_east/
   5 passed, 14 failed

The corridor fails on each of M1 to M7. The target passes only when the
check exits non-zero and its report names the orientation, the channel and
the corridor faults, so a check that cannot run (which also exits 1) does
not pass for it.
