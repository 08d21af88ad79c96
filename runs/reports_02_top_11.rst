.. ----------------------------------------------------------------------
.. reports_02_top_11.rst
.. Reports of the final layouts, as make reports wrote them
.. ----------------------------------------------------------------------

=============================================================
reports_02: reports of the final layouts (top_11, slice_10)
=============================================================

``make reports THREADS=2`` was run at commit ac4bab3 on the final layouts
of runs top_11 and slice_10, after both levels' whole sign-off runs (the
top's with ``--record``). It gathers the figures that the requirements name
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

   vt_share: cells 85026  SLVT 4083  LVT 7023  RVT 73920
   vt_share: SLVT 4.8% (limit 35.0%)
   vt_share: PASS

   frag_slice utilization: core 18096.0 um2, 24285 cells 4235.6 um2, macros 5617.9 um2, (cells + macros) / core 54.5%
   frag_slice clock clk at SS: 6554 flops, insertion delay 282.0 to 311.8 ps (spread 29.7), mean 291.4 ps
   frag_slice clock clk at SS: setup skew of the timer over joined pairs, macros included, 248.7 ps
   frag_slice clock clk at SS: hold skew of the timer over joined pairs, macros included, 173.0 ps
   frag_slice clock clk at FF: 6554 flops, insertion delay 151.4 to 172.5 ps (spread 21.2), mean 159.9 ps
   frag_slice clock clk at FF: setup skew of the timer over joined pairs, macros included, 149.4 ps
   frag_slice clock clk at FF: hold skew of the timer over joined pairs, macros included, 89.6 ps

   frag_top utilization: core 282945.7 um2, 85026 cells 13489.3 um2, macros 175696.1 um2, (cells + macros) / core 66.9%
   frag_top clock clk at SS: 21254 flops, insertion delay 594.7 to 673.8 ps (spread 79.1), mean 643.3 ps
   frag_top clock clk at SS: setup skew of the timer over joined pairs, macros included, 340.6 ps
   frag_top clock clk at SS: hold skew of the timer over joined pairs, macros included, -320.9 ps
   frag_top clock axi_clk at SS: 97 flops, insertion delay 612.0 to 632.8 ps (spread 20.8), mean 620.7 ps
   frag_top clock axi_clk at SS: setup skew of the timer over joined pairs, macros included, 145.8 ps
   frag_top clock axi_clk at SS: hold skew of the timer over joined pairs, macros included, 92.6 ps
   frag_top clock clk at FF: 21254 flops, insertion delay 342.3 to 409.4 ps (spread 67.1), mean 385.0 ps
   frag_top clock clk at FF: setup skew of the timer over joined pairs, macros included, 225.7 ps
   frag_top clock clk at FF: hold skew of the timer over joined pairs, macros included, -205.3 ps
   frag_top clock axi_clk at FF: 97 flops, insertion delay 348.0 to 357.6 ps (spread 9.6), mean 352.9 ps
   frag_top clock axi_clk at FF: setup skew of the timer over joined pairs, macros included, 89.8 ps
   frag_top clock axi_clk at FF: hold skew of the timer over joined pairs, macros included, 44.2 ps

   scan: frag_slice 20 chains of 327 to 328 flops; SCAN SHIFT PASS: 20 chains, 6554 scan flops
   scan: frag_top   248 chains of 241 to 328 flops; SCAN SHIFT PASS: 248 chains, 73686 scan flops

   bench: frag_top   mac_gbps 448.9 (build/signoff/frag_top/bench/run.test=workload.log)
   bench: frag_top   mac1_gbps 447.8 (build/signoff/frag_top/bench/run.test=workload.log)

