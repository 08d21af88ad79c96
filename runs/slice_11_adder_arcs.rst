.. ----------------------------------------------------------------------
.. slice_11_adder_arcs.rst
.. Slice timing through the full adder's CON to SN arcs
.. ----------------------------------------------------------------------

=====================================================
slice_11: slice timing through the full adder's arcs
=====================================================

The slice of run slice_10 keeps 506 full adders (``FAx1``), whose Liberty
has arcs from the ``CON`` output to the ``SN`` output. The sign-off timer
warns of these arcs when it reads the library (STA-1212), and *Tools*,
section 5, takes the warning to mean that they are dropped. The layout
tool's timer, which follows them, therefore timed the sign-off run's own
netlist and parasitics with ``make frag_slice-adder-timing THREADS=4``.
Each session checks that the slice SDC applies the 5% derates, the SRAM's
10% and the 8 ps and 28 ps of uncertainty, and times the closest path
through the arcs of every full adder (506 of 506 have one). The worst
slack of each case is given below against the sign-off run.

=====  ======  =====  ============  ==============
Mode   Corner  Check  Layout timer  Sign-off timer
=====  ======  =====  ============  ==============
func   SS      setup  +12.3 ps      +18.3 ps
func   FF      hold   +9.9 ps       +9.9 ps
shift  SS      setup  +5,818.9 ps   +5,819.2 ps
shift  FF      hold   +9.9 ps       +9.9 ps
=====  ======  =====  ============  ==============

Every case passes. The worst func setup path runs from ``out_ready`` to
``u_egress.out_last`` in both timers and holds no full adder. The layout
timer gives its ``OA332x1_ASAP7_75t_R`` 70.1 ps against 64.9 ps and picks
a register for the mean clock arrival 0.8 ps later.

The closest paths through the arcs are listed below with the slack of
their endpoints in both timers, in the layout timer also with the arcs
disabled. In shift the same paths have 9,059 ps more setup slack and
their hold slack within 0.6 ps.

=======  ===========  =============================  ======  ========  =========  ========
Case     Adder        Endpoint                       Path    Endpoint  No arcs    Sign-off
=======  ===========  =============================  ======  ========  =========  ========
func SS  ``_21841_``  ``u_csum.header_total[18]``    +50.9   +50.9     +56.3      +56.3
func SS  ``_28609_``  ``u_csum.l4_total[14]``        +58.7   +58.7     +61.2      +58.8
func FF  ``_24518_``  ``u_plan.next_pops[8]``        +34.6   +21.5     +22.6      +21.5
func FF  ``_22785_``  ``u_ingress.header_fold[1]``   +38.0   +28.6     +28.8      +28.5
=======  ===========  =============================  ======  ========  =========  ========

At the ten closest endpoints of each case the two timers agree within
0.1 ps, except at ``u_csum.header_total[18]`` (5.4 ps less in the layout
timer, whose ``AO332x1_ASAP7_75t_R`` on that path takes 56.3 ps against
51.2 ps) and ``u_ingress.cut_first_length[2]`` in func FF (0.5 ps less).
At ``u_csum.l4_total[14]`` and at the hold endpoints, sign-off reads the
slack with the arcs, so its timer follows them despite the warning. The
sign-off timer, run on its own with the same inputs, lists the seven arcs
on every full adder and gives ``u_csum.header_total[18]`` 56.3 ps with
them and 61.7 ps without. Over all 14,392 endpoints of func SS and FF the
layout timer is at most 0.3 ps more optimistic than sign-off.

The check fails on the function SDC without its derates and on the same
SDC with the arcs disabled (``make frag_slice-adder-timing-selftest``).
Both inputs are made from the committed SDC in the build folder. The TT
corner, hold at SS, setup at FF and the electrical limits were not checked.
