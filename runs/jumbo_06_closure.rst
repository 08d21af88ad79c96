.. ----------------------------------------------------------------------
.. jumbo_06_closure.rst
.. Closure layout of the derivative and its recorded sign-off
.. ----------------------------------------------------------------------

==================================================
jumbo_06: closure layout of the derivative
==================================================

The placement of run jumbo_05, which has the spine's eleven bump rows, was
taken from the clock tree to the GDS at six threads with the routed top's
input hold repair (``TOP_ECO_INPUT_HOLD_PAD_PS`` of 10 ps in
``flow/jumbo/config.mk``, read by ``flow/scripts/top_route_eco.tcl``), at
commit 2e84a7d. The layout was judged by a whole sign-off run with
``--record`` (``signoff run signoff/frag_top_jumbo.toml -j 8 --record``)
with the derivative's bench of run jumbo_07, by flat timing with the
slice of run slice_10 and by every own check.

1 Input hold on the routed top
==============================

After routing and extraction, the mending step holds the core clock's
inputs 10 ps past the mean clock arrival and repairs their register pins to
the hold margin of 10 ps, with buffers ahead of each pin as far as its
setup slack at SS carries them::

   [INFO FLW-0177] 179 register pins behind core inputs lack hold (pad 10 ps, margin 10 ps), 0 more without setup slack for a buffer
   [INFO FLW-0171] 189 cells added or changed, 373 nets to route again

It added 184 buffers; detailed routing of the 373 nets left no fault. The
flow's figures at each stage are listed below; the tree and global route
are those of run jumbo_03, since the bump rows change no cell.

==============  ===========  ===========  ==========  ==========
Stage           Setup SS     Setup FF     Hold SS     Hold FF
==============  ===========  ===========  ==========  ==========
Clock tree      +22.9 ps     +159.8 ps    +19.3 ps    +9.6 ps
Global route    +2.5 ps      +147.2 ps    +24.1 ps    +11.3 ps
Final           +24.6 ps     +201.6 ps    +14.8 ps    +6.7 ps
==============  ===========  ===========  ==========  ==========

The ends of run jumbo_03 that missed flat hold read as below, flat with
the slice of run slice_10, at FF.

================================================================  ==================  ==================
End                                                               jumbo_03 flat       jumbo_06 flat
                                                                  (func / shift)      (func / shift)
================================================================  ==================  ==================
``enc_last[7]`` into ``u_stream[7]`` ``held_word[196]``           -6.4 / -6.7 ps      +17.4 / +17.7 ps
``scan_in[242]`` into ``u_buffer[7]`` ``assembly_data[208]``      -3.2 / -3.4 ps      +20.1 / +20.3 ps
``scan_in[241]`` into ``u_buffer[7]`` ``assembly_data[193]``      -1.7 / -2.0 ps      +29.8 / +30.0 ps
================================================================  ==================  ==================

2 Flat timing
=============

``make frag_top_jumbo-checks`` ran flat timing on the whole run's netlist
and parasitics::

   flat_summary: func  SS setup worst      8.3 ps  total        0.0 ps  PASS
   flat_summary: func  FF hold  worst      7.1 ps  total        0.0 ps  PASS
   flat_summary: shift SS setup worst    822.5 ps  total        0.0 ps  PASS
   flat_summary: shift FF hold  worst      7.1 ps  total        0.0 ps  PASS
   FLAT TIMING PASS

The closest hold end, flat and at sign-off, is now a scan hop inside
buffer 3 (``assembly_data[359]`` to ``staging_data[427]``, +7.1 ps), and
the closest setup end flat is ``enc_desc[470]`` into the stage of slice 7
(+8.3 ps).

3 Whole sign-off run
====================

``signoff run signoff/frag_top_jumbo.toml -j 8 --record`` ran from 01:37
to 03:00 UTC and passed 29 checks. It failed one, ``record``, and only on
the pending list::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row frag_top_jumbo:record: remove the row
           note: 20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL frag_top_jumbo (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The row that held the record open was still in ``signoff/pending`` when
the run started; the run wrote the derivative's figures to
``runs/signoff.csv`` and the row is removed by this run. Bench (15 of 15),
coverage, mutants (93.3% and 95.0%), gate-level runs (24 of 24), power,
drop, slack, corners, DRC, LVS, grid, routing, clocks, the constraints'
checks and the goals, the outline among them, passed. The figures that
moved are listed below.

==============================  ==============  ==============
Figure                          jumbo_03/04     jumbo_06
==============================  ==============  ==============
Setup at SS, func               +21.1 ps        +19.1 ps
Hold at FF, func                +1.9 ps         +7.1 ps
Hold at FF, shift               +0.4 ps         +7.1 ps
Setup at SS, shift              +822.5 ps       +822.5 ps
Top drop, VDD (share 1.5%)      1.475%          1.375%
Top drop, VSS                   1.252%          1.25%
Top drop, VDDA                  0.129%          0.13%
Power, workload at TT           482.1 mW        482.2 mW
Cells (sign-off's count)        62,316          62,316
Die area                        344,564 um2     344,564 um2
==============================  ==============  ==============

The input hold repair lifted the thin hold margins by 5.2 ps (func) and
6.7 ps (shift); the closest hold end is now the scan hop inside buffer 3
at +7.1 ps in both modes. The ``VDD`` drop at slice 1 is 1.375%, within
0.005% of release 1.1's, as the plan expected; with the slice's own
0.305% the two levels read 1.68% against 2%.

4 Own checks
============

``make frag_top_jumbo-checks`` on this layout passed every check: flat
timing (above), the scan shift of 248 chains with 75,742 scan flops (the 32
spare flops outside them), the four-state check, alert latency of 3 cycles
at every slice, the keep-out wires, SLVT 6.0%, the IR report of both
levels and the floorplan check (31 of 31, on the placed DEF written from
the placement of run jumbo_05).

5 Release 1.x unchanged
=======================

``flow/scripts/top_pdn_post.tcl`` and ``flow/scripts/top_route_eco.tcl``,
which release 1.0's top uses, gained settings that are read only where set.
Release 1.0's top and ECO 1 were rebuilt from their synthesis netlists in
folders of their own (``make frag_top-final frag_top-eco-final
TOP_BUILD=build/top_check ECO_BUILD=build/eco1_check TOP_THREADS=6``, at
commit 2e84a7d): the top's final DEF read 35753dbb and ECO 1's 77a444a5
(digests without header lines), as in runs top_11 and eco_01, and the
netlists 2347183f, 53ec54d1 (routed top) and b9852497 (ECO synthesis) as
before. The whole ``make signoff-release-1`` was not run this time.

6 Hand-off
==========

``make frag_top_jumbo-handoff`` wrote the derivative's views into
``build/handoff_jumbo/`` from this layout and checked them::

   lef-frag_top: LEF CHECK PASS
   liberty_check: build/handoff_jumbo/frag_top_func_ss.lib: 13380 arcs of 13424 timer paths compared, largest difference 1.69 ps (tolerance 2.00 ps)
   liberty_check: build/handoff_jumbo/frag_top_shift_ss.lib: 13384 arcs of 13424 timer paths compared, largest difference 1.69 ps (tolerance 2.00 ps)
   handoff-check: every check passed

Every top view (two modes, three corners) reads ``fakeram7_256x256``'s
Liberty. The arcs left out of the comparison are of the same kinds as in
release 1.x's check (reset ports bounded by ``set_max_delay``, and ports
with neither an arc nor a clocked path). The slice's and sensor's views
are release 1.x's and pass their checks as before.

7 Not run
=========

The run used the machine with CI's ``make test`` on a fresh clone beside
it for 20 minutes. ``signoff run --release`` was not run on this layout in
the repository's build folder; ``make signoff`` runs it from a clean
checkout (run make_04).
