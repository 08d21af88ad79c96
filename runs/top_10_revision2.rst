.. ----------------------------------------------------------------------
.. top_10_revision2.rst
.. Routed top of revision 2, trials and whole sign-off
.. ----------------------------------------------------------------------

==========================================================
top_10: routed top of revision 2 and its whole sign-off
==========================================================

Revision 2 adds a frame buffer of two SRAMs for every slice to the top
(RTL of commit 98703e1, 56,124 cells and 21,254 registers at synthesis).
The floorplan of run fp2 (two tiers of SRAM pairs in a 130 um spine) was
taken to GDS with ``make frag_top-final TOP_BUILD=build/top_trialN
TOP_THREADS=6``, each trial from a clean folder, and judged with the flow's
final report and with ``signoff run signoff/frag_top.toml --only`` on the
checks it could move. The trials are listed in the table below.

=====  =============================================  =========  =========  ===========================================
Trial  Change                                         Setup SS   Hold FF    Result
=====  =============================================  =========  =========  ===========================================
1      fp2 floorplan, open sensor corridor            n/a        n/a        70 route violations left, extraction
                                                                            refused 8 shorts at the SRAMs' pin edges
2      corridor closed but for M5 slots               n/a        n/a        54 violations: spine M5 strap ends beside
                                                                            the slice pins, shorts at the pin edges
3      strap ends cut back, M8 slivers removed,       -24.5 ps   +8.4 ps    no route violation, keep-out wires pass;
       rows 2.16 um from the SRAM pin edges                                 slice to port paths behind ten hold buffers
3e     step after routing takes out surplus hold      +1.2 ps    +8.4 ps    sign-off: electrical passes, slack -14.4 ps
       buffers (81)                                                         (stream input of slice 7), drop 3.7% VDD
                                                                            and 6.7% VSS in the 3 um strips
5      slice pins take a delay buffer when more       +15.5 ps   +5.7 ps    sign-off slack and electrical pass
       than 20 ps early
6      rows cut under the SRAMs in the strips         -21.2 ps   +8.1 ps    stream lanes to south-row slices unbuffered,
                                                                            not kept
7      strips 9.7 um deep (one M8 strap of each       -2.2 ps    +7.9 ps    sign-off drop 1.62% VDD in the pairs' gaps
       supply)
8      spine M5 pairs every 3.6 um (10.8)             +16.2 ps   +7.4 ps    sign-off ir, slack and electrical pass
=====  =============================================  =========  =========  ===========================================

The layout of trial 8 was built again in the flow's own folder from commit
cf795fb and came out identical (same DEF).

The flow's own figures of the final layout are listed in the table below.

=====================================  =============================
Figure                                 top_10
=====================================  =============================
Setup WNS, TNS at SS                   +16.2 ps, 0
Hold WNS, TNS at FF                    +7.4 ps, 0
Detailed-route violations              0
Standard cells                         86,280 cells, 13,621 um2 (fill and taps aside)
Hold buffers                           6,886
SLVT share                             7.7 % of cells
Bumps                                  179 VDD, 179 VSS, 2 VDDA
Keep-out wires (own check)             none but the sensor's own nets
=====================================  =============================

The whole sign-off run was made on that layout at commit 92f18e1 with
``signoff run signoff/frag_top.toml -j 8 --record`` (about 70 minutes, of
which the DRC deck took 58 on 574 windows). It passed every check and wrote
the top's figures to ``runs/signoff.csv``. Its last lines were::

   PASS  ir           3 of 3 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 3926 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_mac_gbps=448.9 bench_mac1_gbps=447.8 ... synth_cells=56099 ... power_mw=473.58 period_ns=0.941 setup_slack_ns=0.014396 hold_slack_ns=0.00913 ...
   SIGNOFF PASS frag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off figures are listed in the table below against run top_09
(revision 1, checks of a failed whole run made again with ``--only``).

===========================  ===================  =========================
Figure                       top_09               top_10
===========================  ===================  =========================
Verdict                      not a whole run      SIGNOFF PASS, whole run
Setup at SS                  +10.2 ps             +14.4 ps
Hold at FF                   +10.1 ps             +9.1 ps
Drop VDD, VSS, VDDA          1.47, 1.35, 0.13%    1.38, 1.32, 0.13%
Electrical                   1 slew miss          pass
MAC port rate                135.6 Gb/s           448.9 and 447.8 Gb/s
Cells at synthesis           18,103               56,099
Power                        331.8 mW             473.6 mW
===========================  ===================  =========================

The closest paths of the whole run are listed in the table below, from its
timing reports.

=====  ======  =====  ========  ======================================================================
Mode   Corner  Check  Slack     Path
=====  ======  =====  ========  ======================================================================
func   SS      setup  +14.4 ps  ``scan_in[247]`` to ``u_buffer[7].u_framebuf/row_data[37]`` (scan input)
func   FF      hold   +9.1 ps   ``u_buffer[4].u_framebuf/assembly_data[503]`` to ``staging_data[376]``
shift  SS      setup  +822 ps   ``rst_n`` to the core reset synchronizer (bounded to one core period)
shift  FF      hold   +9.1 ps   the same path as in ``func``
=====  ======  =====  ========  ======================================================================

The DRC deck ran on 574 of the die's 2,870 windows and found markers in 14
rules that stock blocks break too, which it does not judge. The frame-buffer
SRAMs and the sensor are black boxes without a layout, taken as their LEF
pins.

Not run in this record: the own checks, which are reported with the
hand-off (flat timing in run flat_03, the keep-out wire check, the scan
shift, the top floorplan check and the reports of ``make reports``).
