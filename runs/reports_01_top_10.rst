.. ----------------------------------------------------------------------
.. reports_01_top_10.rst
.. Reports of the final layouts, as make reports wrote them
.. ----------------------------------------------------------------------

=============================================================
reports_01: reports of the final layouts (top_10, slice_10)
=============================================================

``make reports THREADS=2`` was run at commit 2ac62de on the final layouts
of runs top_10 and slice_10, after both levels' whole sign-off runs and the
top bench of run tb_02. It gathers the figures that the requirements name
and that the sign-off command does not report in this form: alert latency
by slice, static drop per rail against each level's share and against 2%
in all, SLVT share, utilization, clock insertion delay and skew, scan
chains with the shift result, and the MAC port rates. Every report passed.
The lines below are its output files (``build/reports/*.txt``), copied
unchanged.

::

   alert_latency: slice 0 3 cycles (limit 4)
   alert_latency: slice 1 3 cycles (limit 4)
   alert_latency: slice 2 3 cycles (limit 4)
   alert_latency: slice 3 3 cycles (limit 4)
   alert_latency: slice 4 3 cycles (limit 4)
   alert_latency: slice 5 3 cycles (limit 4)
   alert_latency: slice 6 3 cycles (limit 4)
   alert_latency: slice 7 3 cycles (limit 4)
   ALERT LATENCY PASS
   ir_report: VDD   top 1.381% + slice 0.305% = 1.685% (target 2.0%) PASS
   ir_report: VDDA  top 0.129% + slice 0.000% = 0.129% (target 2.0%) PASS
   ir_report: VSS   top 1.319% + slice 0.262% = 1.581% (target 2.0%) PASS
   IR REPORT PASS
   ir_share: frag_slice VDD   0.305% against its share of 0.5% PASS (2.13 mV at clkbuf_2_3_0_clk (137.97, 24.03))
   ir_share: frag_slice VSS   0.262% against its share of 0.5% PASS (1.83 mV at clkbuf_2_3_0_clk (137.97, 23.76))
   ir_share: frag_top   VDD   1.381% against its share of 1.5% PASS (9.66 mV at u_slice[1].u_slice (102.168, 55.44))
   ir_share: frag_top   VDDA  0.129% against its share of 1.5% PASS (0.903 mV at u_sensor (410.004, 166.308))
   ir_share: frag_top   VSS   1.319% against its share of 1.5% PASS (9.23 mV at u_slice[6].u_slice (717.768, 290.192))
   vt_share: cells 24285  SLVT 894  LVT 1754  RVT 21637
   vt_share: SLVT 3.7% (limit 35.0%)
   vt_share: PASS
   vt_share: cells 86280  SLVT 6645  LVT 4144  RVT 75491
   vt_share: SLVT 7.7% (limit 35.0%)
   vt_share: PASS
   frag_slice utilization: core 18096.0 um2, 24285 cells 4235.6 um2, macros 5617.9 um2, (cells + macros) / core 54.5%
   frag_slice clock clk at SS: 6554 flops, insertion delay 282.0 to 311.8 ps (spread 29.7), mean 291.4 ps
   frag_slice clock clk at SS: setup skew of the timer over joined pairs, macros included, 248.7 ps
   frag_slice clock clk at SS: hold skew of the timer over joined pairs, macros included, 173.0 ps
   frag_slice clock clk at FF: 6554 flops, insertion delay 151.4 to 172.5 ps (spread 21.2), mean 159.9 ps
   frag_slice clock clk at FF: setup skew of the timer over joined pairs, macros included, 149.4 ps
   frag_slice clock clk at FF: hold skew of the timer over joined pairs, macros included, 89.6 ps
   frag_top utilization: core 282945.7 um2, 86280 cells 13621.1 um2, macros 175696.1 um2, (cells + macros) / core 66.9%
   frag_top clock clk at SS: 21254 flops, insertion delay 540.8 to 580.4 ps (spread 39.6), mean 560.3 ps
   frag_top clock clk at SS: setup skew of the timer over joined pairs, macros included, 345.9 ps
   frag_top clock clk at SS: hold skew of the timer over joined pairs, macros included, -326.0 ps
   frag_top clock axi_clk at SS: 97 flops, insertion delay 549.6 to 560.6 ps (spread 11.0), mean 552.3 ps
   frag_top clock axi_clk at SS: setup skew of the timer over joined pairs, macros included, 116.4 ps
   frag_top clock axi_clk at SS: hold skew of the timer over joined pairs, macros included, 58.0 ps
   frag_top clock clk at FF: 21254 flops, insertion delay 345.9 to 385.6 ps (spread 39.7), mean 365.8 ps
   frag_top clock clk at FF: setup skew of the timer over joined pairs, macros included, 247.0 ps
   frag_top clock clk at FF: hold skew of the timer over joined pairs, macros included, -226.4 ps
   frag_top clock axi_clk at FF: 97 flops, insertion delay 347.7 to 355.8 ps (spread 8.1), mean 350.4 ps
   frag_top clock axi_clk at FF: setup skew of the timer over joined pairs, macros included, 75.3 ps
   frag_top clock axi_clk at FF: hold skew of the timer over joined pairs, macros included, 27.6 ps
   scan: frag_slice 20 chains of 327 to 328 flops; SCAN SHIFT PASS: 20 chains, 6554 scan flops
   scan: frag_top   248 chains of 241 to 328 flops; SCAN SHIFT PASS: 248 chains, 73686 scan flops
   bench: frag_top   mac_gbps 448.9 (build/signoff/frag_top/bench/run.test=workload.log)
   bench: frag_top   mac1_gbps 447.8 (build/signoff/frag_top/bench/run.test=workload.log)

The timer's skew figures over joined pairs include the SRAMs and the slice
pins, which the tree clocks early or late on purpose, so the spread of
insertion delay over the registers is the figure to read for the tree
itself (39.6 ps at SS at the top).
