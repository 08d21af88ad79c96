.. ----------------------------------------------------------------------
.. slice_03_floorplan_check.rst
.. Floorplan and placed checks seen failing on bad inputs
.. ----------------------------------------------------------------------

=============================================
slice_03: floorplan and placed checks failing
=============================================

``flow/checks/check_slice_floorplan.py`` holds the placed slice to its
floorplan and scan targets. To see it fail, the placed DEF of slice_02 was
copied with one pin, ``in_valid``, moved from the south edge to the west
edge (``FIXED ( 96396 100 ) N`` became ``FIXED ( 0 40100 ) E``)::

   python3 flow/checks/check_slice_floorplan.py --def pin_moved.def \
     --config flow/slice/config.mk

It exits with 1 and names the pin::

   pins: 406 of 407 on the south edge, M3/M5, 35 um from its ends
   check_slice_floorplan: FAIL in_valid is not on the south edge (y 40.088)

A DEF that does not exist also fails, with ``cannot check:`` and the cause,
so a check that cannot run is never a pass. The table below gives the
check's verdict on each input.

======================  ========================================  ======
Input                   Failures                                  Exit
======================  ========================================  ======
slice_02 DEF            12 chains over 350 flops                  1
Same, in_valid moved    the pin, and the 12 chains                1
Missing DEF             cannot check                              1
======================  ========================================  ======

The chain failures are real: 6,752 scan flops need 20 chains of at most
350, and the slice has 12 scan port pairs. The check stays red on the
slice until the chain count is settled.

The placement step of the flow also runs ``flow/scripts/placed_checks.tcl``,
which fails on a constraint that matches nothing, an unconstrained
endpoint, an illegal or overlapping macro, an illegal cell or a supply net
that is not connected. It was run on the placed slice of slice_05 with two
damaged copies of the func constraints, and passes on the committed one.
The table below gives the results.

==================================================  ========================================  ====
Constraints                                         Report                                    Exit
==================================================  ========================================  ====
``frag_slice_func.sdc``                             PASS (4 macros, supplies VDD and VSS,     0
                                                    no unconstrained endpoint)
Same, plus a delay on ``nonexistent_port``          FAIL constraint matches nothing: port     1
                                                    'nonexistent_port' not found
Same, without the output delays of ``sts_*``        FAIL unconstrained endpoints (5)          1
==================================================  ========================================  ====

The supply and macro checks were not seen failing, since no damaged layout
was made for them.
