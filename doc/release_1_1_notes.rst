.. ----------------------------------------------------------------------
.. release_1_1_notes.rst
.. Release 1.1 notes of mollendo-frag: ECO 1, MAC port counters
.. ----------------------------------------------------------------------

=====================================
mollendo-frag release 1.1 notes
=====================================

Release 1.1 is release 1.0 with ECO 1, which adds a frame counter and a
wait counter for each MAC port and raises ``VERSION`` to 0x46520101
(*mollendo-frag interface specification*, sections 5.6 and 6). The slice
does not change. The top's change is made on the routed database of
release 1.0 by a scripted stage (*ECO 1: MAC port counters*), so no cell of
release 1.0 moves, and release 1.0's RTL, scripts and database are built as
before. Release 1.1 is signed off when the ECO's sign-off configuration
gives SIGNOFF PASS on a whole run with ``--record``, ``signoff run
--release`` passes on it, release 1.0's configurations still pass on their
own databases, and the own checks pass on the ECO's layout.

**Release 1.1 is signed off on the layout of commit 602bd92.** The ECO's
sign-off configuration gives SIGNOFF PASS on a whole run with ``--record``
(run eco_01, 30 checks), ``signoff run --release`` passes on it, release
1.0's configurations pass on their own databases (run top_12 and a whole
run of the slice), and the own checks pass on the ECO's layout (``make
frag_top-eco-checks``). ``make signoff`` builds and signs off release 1.1
after release 1.0, but it has not run from a clean checkout since ECO 1 was
added; its steps for release 1.1 were run one by one.

1 Contents
==========

The hand-off of release 1.1 is the folder ``build/eco1/handoff/``, which
``make handoff`` writes beside release 1.0's ``build/handoff/``. It holds the
same kinds of files as release 1.0 (*mollendo-frag release 1.0 notes*,
section 1), with the top's GDS, LEF, Liberty views, netlist, parasitics and
budgets made from the ECO's database, the slice's views of release 1.0,
and flat timing of the ECO's top with the slice. Its ``README.txt`` lists
every file with its sha256 and the check that covers it.

The changes to the top are listed in the table below.

=========================  ================================================================
Item                       Change
=========================  ================================================================
Registers                  ``MAC_FRAMES`` at 0x020 + 8 p, ``MAC_WAITS`` at 0x024 + 8 p,
                           read-only, cleared by ``rst_n`` only; ``VERSION`` 0x46520101
Ports, pins, outline       Unchanged (frozen check of the ECO's sign-off run)
Cells                      876 added, none moved, resized or removed (run eco_01)
Scan                       144 registers more, in eight of the top's 88 chains, which
                           hold at most 266 (limit 350)
Timing views               Per mode and corner as in release 1.0, from the ECO's database
=========================  ================================================================

2 Figures
=========

The figures of release 1.1 are listed in the table below with the runs
that made them; release 1.0's are given for comparison.

=============================================  ================  ======================  ======================
Target                                         Limit             Release 1.0             Release 1.1
=============================================  ================  ======================  ======================
Top setup at SS, sign-off                      >= 0              +9.7 ps (top_12)        +9.1 ps (eco_01)
Top hold at FF, sign-off                       >= 0              +9.6 ps (top_12)        +5.8 ps (eco_01)
Flat setup / hold, func                        >= 0              +4.1 / +7.0 ps          +2.4 / +5.7 ps
                                                                 (flat_04)               (flat_05)
Flat setup / hold, shift                       >= 0              +820.0 / +5.0 ps        +820.0 / +5.3 ps
Static drop, top share, VDD / VSS              <= 1.5%           1.38 / 1.32%            1.38 / 1.32%
Static drop, both levels, VDD / VSS            <= 2%             1.69 / 1.58%            1.69 / 1.58%
Static drop, VDDA                              <= 1.5%           0.13%                   0.13%
MAC port rate, ports 0 and 1                   >= 400 Gb/s       448.9, 447.8            448.9, 447.8
Alert to stall                                 <= 4 cycles       3                       3
SLVT share, top                                <= 35%            4.8%                    4.8%
Longest scan chain of the top                  <= 350            242                     266
Top outline                                    <= 283,064 um2    283,064 um2             283,064 um2
Top cells at synthesis                         <= 72,000         56,016                  56,770
Power, workload at TT                          (none)            471.7 mW                471.7 mW
=============================================  ================  ======================  ======================

3 Known limits
==============

The known limits of release 1.0 (*mollendo-frag release 1.0 notes*, section
3) hold. In addition:

- A counter read returns the count of every event up to and including the
  core cycle that ends at the ``axi_clk`` edge that accepts the read's
  address. Events seen later are counted in a later read.
- The new registers' clock gates put them about 70 ps after the mean clock
  arrival of ``clk``, from which the port budgets count, and the mean moved
  1.6 ps later (run flat_05). The stream inputs into the slices, the closest
  ends of release 1.0, lost that much setup: +2.4 ps flat against +4.1 ps.

4 Open items
============

No item is open against the targets or the sign-off. Release 1.0's gaps
(*mollendo-frag release 1.0 notes*, section 4) stand, with these changes:

- The fourth byte of a status counter is now reached by a preload bench,
  and the stall flag's reset value is proved to change no output; both stay
  survivors of the sign-off command's own draw (*mollendo-frag
  verification*, section 2.6).
- The closest ends are the stream inputs into the slices (+9.1 ps setup at
  the top's sign-off, +2.4 ps flat) and a scan path of the east merge on
  the clock leaf that took port 1's event registers (+5.8 ps hold at FF).
- ``make signoff`` has not run from a clean checkout since ECO 1 was added.
