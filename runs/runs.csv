run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
slice_01,frag_slice,placement,-30.7,-138.3,-8.3,,,9744,4ff766b,RTL b44db72; density 0.62; SS ideal clocks; area is cells with SRAMs and taps; 12 chains of 563 (20 needed)
slice_02,frag_slice,placement,-8.4,-8.4,-6.6,,,9785,4ff766b,RTL b44db72; density 0.50 seed 1; early sign-off PARTIAL with 5 of 5 groups passed
slice_03,frag_slice,placement,,,,,,9785,4ff766b,floorplan check on slice_02 with in_valid moved to the west edge: fails as it should
slice_04,frag_slice,placement,8.2,0.0,-8.4,,,9628,2703e1c,RTL 41939c4; synthesis late derate 10%; seed 2 gives +25.3 ps; before the change -19.0 / -44.9 ps
slice_05,frag_slice,placement,-12.3,-27.0,-9.5,,,9610,3815a49,RTL 41939c4; 20 scan chains of 332-333; floorplan check passes; seeds 2 and 3 give -19.9 and +9.6 ps; early sign-off PARTIAL 5 of 5
slice_06,frag_slice,placement,-12.3,-27.0,-9.5,,,9610,6e31834,M5 strap offsets 1.2 and 2.7 um tried over three seeds (WNS -21 to -54 ps); offset 0.3 um kept
top_01,frag_top,placement,27.1,0.0,49.4,,,4858,c74e825,top RTL 50aaa7f; slice views of RTL 41939c4; SS ideal clocks; wires on M6/M7; area is the top's cells; 14406 buffers; on RTL f4deaff scan_out[51] missed by 104.0 ps
top_02,frag_top,placement,74.7,0.0,51.0,,,4237,26088e7,top RTL 50aaa7f; pins over slice pins and fresh buffering (pins alone -449.6 ps on id_value); global-route estimate -142.9/-624.9 ps; early sign-off PARTIAL 5 of 5; drop 0.80/0.95/0.09 %
top_03,frag_top,placement,,,,,,,26088e7,floorplan check on tests/cases/checks/top_floorplan_bad.def: 14 items fail as they should
top_04,frag_top,placement,54.9,0.0,45.3,,,4492,521dee3,top RTL 49ab814; frag_slice a black box in synthesis (no slice view needed); global-route estimate -143.3/-917.8 ps on merge word select; early sign-off on the netlist PARTIAL 4 of 4; drop 0.86/0.95/0.09 %
slice_07,frag_slice,route,46.2,0.0,9.2,0,0,9943,99c343d,RTL 41939c4; flow final report with SPEF per corner; ingress pins east of the second SRAM; with the old pins global route 145% at the tightest area and a trial detailed route left 3618 violations
slice_08,frag_slice,signoff,52.5,0.0,9.0,0,0,9869,e391a64,whole sign-off FAIL: electrical port_buffers (10 scan_out ports unbuffered) and record (no row yet); 27 checks passed; IR 0.43%; area is cells and SRAMs without taps
tb_01,frag_slice,bench,,,,,,,ed96421,RTL 50aaa7f; mutants draw 1: 27/30 all and 18/20 control (before 26/30 and 18/20); seed 2: 27/30 and 17/20 (before 25/30 and 17/20); seed 3: 29/30 and 17/20 (before 28/30 and 16/20); figures 136/136 Gb/s 9 and 587 cycles; twelve runs 0.51 s
top_05,frag_top,placement,60.9,0.0,51.2,,,4461,d8f4535,top RTL 49ab814; port buffers RVT BUFx2 after fresh buffering (hold buffers before); two clean runs identical; global-route estimate -143.0/-2061 ps on id_value and merge select; SLVT 6.0%; drop 0.89/0.95/0.09 %
slice_09,frag_slice,signoff,18.3,0.0,9.9,0,0,9854,2d64536,RTL e4cf979; scan_out buffers; SRAM clock buffers BUFx12f kept from repair; M5 straps every 2.7 um (IR 0.64% to 0.30%); whole sign-off SIGNOFF PASS (29 checks)
top_06,frag_top,route,7.2,0.0,6.7,0,0,4572,ea9aca1,top RTL 68e4ce3; slice views of slice_09; 20 own chains of 289-290; flow timing on extracted parasitics (SS setup / FF hold); global-route estimate -23.5/-80.3 ps; crosstalk cures off; buffer chains removed; M8 offset 4.17 (61 route violations to 0); wire 1089675 um; SLVT 10.6%
dft_03,frag_top,scan,,,,,,,3f68e4c,routed top of top_06 (RTL 68e4ce3) with routed slice of slice_09 (RTL e4cf979); scan shift PASS: 180 chains (160 slice lanes of 327-328 and 20 top chains of 289-290) hold all 58218 scan flops; no top chain ends on a synchronizer first stage; cut chain 165 and chain 170 ending on a synchronizer fail
flat_01,flat,signoff,-0.3,-0.3,1.5,,,,a7399cd,top_06 with slice_09 flat: func SS setup -0.3 ps on mac_ready[1] to u_merge_east/mac_valid (8 hold buffers; flat mean clock arrival 90 ps later than the top's own); func FF hold +1.5; shift +772.2 / +8.0
top_07,frag_top,signoff,7.6,0.0,8.0,0,33808,4572,ea9aca1,whole sign-off of top_06 FAIL: structure; crossings (shift); electrical (slice scan_out slew 0.401 ns); ir VDD 2.66% VSS 2.54% VDDA 0.15%; drc M6.W.2/M6.W.3/V6.S in M5-M8 via stacks; record; 23 checks pass incl. slack clocks routing lvs bench levels; power 331.8 mW
top_08,frag_top,route,16.9,0.0,9.4,0,0,4592,5adc34b,trial layouts in a second build folder: region bands (slew); M8 M9 2 um and bumps 30 um (2.48/1.59%); M7 pair every 5.4/2.7/3.6 um (1.78/1.28/1.47% VDD; 2.7 um missed setup by 13.8 ps); via stacks 0.078 pitch 4 rows (sample windows clean); figures of the kept 3.6 um row
flat_02,flat,signoff,11.0,0.0,9.9,,,,f663119,top_09 with slice_09 flat: func SS setup +11.0 (scan_in[152] to slice 7 input register); func FF hold +9.9; shift +782.8 / +4.1; all pass
top_09,frag_top,signoff,10.2,0.0,10.1,0,0,4592,5adc34b,checks of top_07 again with --only on the fixed layout: structure crossings ir (VDD 1.47% VSS 1.35% VDDA 0.13%) drc slack clocks routing lvs pass; electrical open on one 216 um net (0.3219 ns against 0.32); keep-out wires 19 nets through the pin corridor; flow figures +16.9/+9.4 ps
slice_10,frag_slice,signoff,18.3,0.0,9.9,0,0,4236,76d20d2,whole sign-off of slice_09's database against the revised limits (die_area_um2 18681 of 18682): SIGNOFF PASS; figures unchanged
top_10,frag_top,signoff,14.4,0.0,9.1,0,0,13621,92f18e1,revision 2 (frame buffers) routed and signed off: whole run SIGNOFF PASS with --record; trials 1 to 8 (corridor slots; strap ends; SRAM pin halo; surplus hold buffers taken out after routing; slice clock threshold; 9.7 um strips; spine M5 every 3.6 um); flow +16.2/+7.4 ps; drop 1.38% VDD 1.32% VSS 0.13% VDDA; 448.9 and 447.8 Gb/s
flat_03,flat,signoff,9.6,0.0,7.7,,,,92f18e1,top_10 with slice_10 flat: func SS setup +9.6 (scan_in[247] to a frame-buffer row register); func FF hold +7.7; shift +822.2 / +7.0; all pass
tb_02,frag_top,bench,,,,,,,c095eaf,RTL 98703e1; top bench of revision 2: twelve runs pass in both simulators and in the probe build; mac_gbps 448.9 mac1_gbps 447.8 over 21000 cycles; long frames 252; 9 and 587 cycles at the slice ports; mutants 28/30 all and 20/20 control; coverage 99.8% lines 99.4% branches
make_01,both,signoff,,,,,,,7cf0fb1,make signoff from a clean checkout: both layouts rebuilt equal to slice_10 and top_10 (DEF digests); slice SIGNOFF PASS with record compared; top run stopped during DRC after 20 checks passed because the top changed (top_11)
top_11,frag_top,signoff,9.7,0.0,9.6,0,0,13489,f4a75a5,no FAx1 at the top and Liberty views per mode (Liberty check over every port passes: 1.93 ps at most); mending step takes the worst of all groups and repairs setup to 15 ps and holds the AXI4-Lite outputs in shift; trials 9 to 17; whole run SIGNOFF PASS with --record; flow +15.5/+7.7 ps; drop 1.38% VDD 1.32% VSS 0.13% VDDA; 471.7 mW
flat_04,flat,signoff,4.1,0.0,5.0,,,,f4a75a5,top_11 with slice_10 flat: func SS setup +4.1 (enc_data[1003] into slice 7); func FF hold +7.0; shift +820.0 / +5.0; all pass
reports_02,both,reports,,,,,,,ac4bab3,make reports on top_11 and slice_10: alert latency 3 cycles at all slices; drop 1.685% VDD 1.581% VSS 0.129% VDDA in all; SLVT 3.7% and 4.8%; 248 chains shift; 448.9 and 447.8 Gb/s
make_02,both,signoff,9.7,0.0,9.6,0,0,,ac4bab3,make signoff from a clean checkout: both layouts rebuilt equal to slice_10 and top_11; first invocation lost the top's sign-off run to the out-of-memory killer beside a second whole run and CI; second invocation in the same folder (1 h 25 min) passed every step: both levels SIGNOFF PASS with records compared, flat, own checks, hand-off checks, reports; signoff run --release PASS on both levels at 4b7c0f8
slice_11,frag_slice,signoff,12.3,0.0,9.9,,,,HEAD,second timer with the full adder CON to SN arcs on the sign-off netlist and parasitics of slice_10: func +12.3 / +9.9 ps (sign-off +18.3 / +9.9); shift +5818.9 / +9.9; closest CON-SN path +50.9 ps at u_csum.header_total[18]; the sign-off timer follows the arcs (its slack matches the timer with them)
top_12,frag_top,signoff,9.7,0.0,9.6,0,0,13489,1d84245,outline joins the locked limits as a goal (die_area_um2 at most 283064): layout of top_11 rebuilt identical; whole run with --record SIGNOFF PASS (29 checks, goals 3 of 3); figures equal to top_11
flat_05,flat,signoff,2.4,0.0,5.3,,,,602bd92,eco_01 with slice_10 flat: func SS setup +2.4 (enc_data[1003] into slice 7; mean clock arrival 1.6 ps later); func FF hold +5.7; shift +820.0 / +5.3; all pass
eco_01,frag_top,signoff,9.1,0.0,5.8,0,0,13608,602bd92,ECO 1 MAC port counters on the routed top of top_11: 876 cells added (757 planned and 119 repair buffers) and 1231 nets routed again; no start cell moved; chains 244 to 266; trials 1 to 8 (repair on extracted wires, hold at new pins only, start cells locked through the mending step, event registers on a mac_ready register leaf, splice ahead of each chain's last register after a port-skew fail); whole run with --record SIGNOFF PASS (30 checks), signoff run --release PASS (31 checks, record compared); drop 1.38% VDD 1.32% VSS 0.13% VDDA; 471.7 mW
slice_12,frag_slice,signoff,18.3,0.0,9.9,0,0,4236,53ae51a,whole run of release 1.0's slice configuration on the layout of slice_10 again: SIGNOFF PASS (29 checks, record compared 18 of 18)
make_03,both,signoff,9.1,0.0,5.8,0,0,13608,89cf7d7,make signoff from a clean clone with the lock beside: 3 h 18 min; every step passed; SIGNOFF PASS slice (29) release 1.0 top (30) ECO 1 (31); DEFs and netlists equal to slice_10 top_11 eco_01 by digest; figures are release 1.1's; process tree peak 30.5 GB
jumbo_01,frag_top_jumbo,placement,52.1,0.0,56.9,,,,61eaf8c,derivative first placement: core reset chained across the taller spine by global placement's repairs (-293.3 placed) fixed by keeping its 25 nets out of them; south stream lanes 38.0 to 74.5 placed against 75.9 to 83.7 in release 1.0; figures of the final RTL with the stream stage
jumbo_02,frag_top_jumbo,global_route,11.7,0.0,10.3,2,,,61eaf8c,stream stage on the south row; scan lanes through fenced regions -6.9 on global routes; regions opened -28.8 (north scan outputs); scan lane slots +11.7 setup SS +10.3 hold FF; 2 edges over capacity
jumbo_03,frag_top_jumbo,signoff,21.1,0.0,1.9,2,0,15384,6abc68d,first full pass of the derivative: pass 1 left a short and a spacing fault at the keep-out's north edge (strap ends) and then cut-off grid pieces; pass 2 kept; whole run SIGNOFF FAIL 22 passed, failed bench coverage mutants gatesim power ir goals (release 1.1's bench) and record; flat +8.1 setup, hold -6.4 func / -6.7 shift at FF; own checks pass
jumbo_04,frag_top_jumbo,function,,,,,,,9371594,derivative bench (jumbo/tb.patch): bench 15/15, lines 99.8%, branches 99.4%, mutants 90.0% (survivor new to the draw: frag_merge.sv line 47); mac 448.9 and 447.1, long frames 452.5 and 452.5 Gb/s; on the jumbo_03 layout bench, gate-level and power pass
jumbo_05,frag_top_jumbo,route,25.1,0.0,3.7,0,0,,418e7a0,VDD drop at slice 1 traced to the spine bump rows (nine 26.0 um apart; slices-only drop 1.47% against release 1.1 1.38%; eleven rows 1.37% by the sign-off drop script run by hand); input hold padded 15 ps at the clock tree (1222 buffers) lost by routing: flow final inputs +3.7 at FF; not signed off
jumbo_06,frag_top_jumbo,signoff,19.1,0.0,7.1,0,0,15397,2e84a7d,closure layout: eleven spine bump rows and routed input hold repair (184 buffers); whole run --record 29 passed and record failed only on the stale pending row (figures written); top drop VDD 1.375% VSS 1.25% VDDA 0.13%; flat +8.3 setup +7.1 hold both modes; own checks pass; release 1.0 top and ECO 1 rebuilt equal by digest
jumbo_07,frag_top_jumbo,function,,,,,,,ab89e99,derivative bench closure: merge run kills the frag_merge.sv line 47 mutant; J1 case in regs; failing cases in tests/cases/bench_jumbo with frag_top_jumbo-bench-cases; bench 15/15 mutants 93.3% all 95.0% control; rates unchanged
make_04,frag_top_jumbo,signoff,19.1,0.0,7.1,0,0,15397,a04278a,make signoff of release 2.0 from a clean clone with the lock beside: 1 h 58 min alone in memory (peak 30.1 GB); SIGNOFF PASS slice (29) and derivative with the release bars (30; record 22 of 22 compared); own checks bench cases and hand-off pass; slice and derivative DEFs and netlists equal to slice_10 and jumbo_06 by digest; first attempt at a31c313 stopped by the layout flow under a parallel job server
eco_02,frag_top_continuous,signoff,21.1,0.0,7.1,0,0,15397,d5736e8,ECO 2 (release 2.1 continuous frames) in metal on release 2.0 routed database: 30 spare cells joined 82 nets rerouted 0 cells added removed moved resized; whole run --record SIGNOFF OPEN 29 passed with goals open on gaps under backpressure (20 cycles C9 pending); rates with the bit set 451.7/451.3 MTU 1500 and 437.8/437.8 uncut; flat +8.3 setup +7.1 hold; own checks and hand-off pass; trials: spine crossing -236.7 ps then port registers; read-back -87.6 ps then early term; merge credit gating three attempts failed
eco_03,frag_top_continuous,signoff,19.3,0.0,7.1,0,0,15400,c22e662,ECO 2 with the merges count of design review C9: 30 spare cells joined and 25 cells added beside the merges (the metal-only target missed after four attempts with spare gates; the fourth -490.0 ps); 139 nets rerouted 0 start cells removed moved resized; whole run --record 29 passed and goals failed on the 25 added cells (pending) and on the stale pending row of the gaps which the run closed (0 gap cycles in all six phases); rates with the bit set 451.7/451.3 MTU 1500 and 437.8/437.8 uncut; trials: spare-gate count -490 ps then added cells; legalization failed until the cells joined the fenced region; a net and a cell of one name refused by the netlist reader
make_05,frag_top_continuous,signoff,19.3,0.0,7.1,0,0,15400,86bee8d,make signoff of releases 2.0 and 2.1 from a clean clone with the lock beside: 3 h 30 min alone in memory (peak 34.4 GB); SIGNOFF PASS slice (29) and release 2.0 with the release bars (30); release 2.1 with the release bars 30 passed and goals failed on the listed 25 added cells only (record 27 of 27 compared with eco_03); every own check bench case picture check and hand-off of both passed; release 2.0 netlists and DEF equal to jumbo_06 and release 2.1 DEF and netlists equal to eco_03 by digest; flat release 2.1 +7.4 setup +5.7 hold func
rel22_01,frag_top_2_2,global_route,-13.7,-17.7,10.0,0,,,ef52f2c,release 2.2's top with release 2.0's settings: slice 7's stream stage -37.0 placed and -128.4 on global routes (-357.6 after detailed placement) with its core reset gate placed beside the synchronizer 300 um away; release 2.0 rebuilt placed +72.2; with the core reset gates' reset inputs cut for global placement +61.4 placed +28.3 after the tree -13.7 on global routes (two func-mode scan_out paths) and +19.7 / +5.9 flow final
rel22_02,frag_slice_2_2,signoff,32.3,0.0,10.3,0,0,4254,31b77ed,release 2.2's slice (check 10) laid out from its synthesis with release 1.0's scripts: whole run --record SIGNOFF PASS (28 checks); adder arcs +30.4 / +10.3; equivalence and scan shift of 20 chains pass; drop 0.21% VDD 0.22% VSS; 40.0 mW; mutants 93.3 / 90.0%
rel22_03,frag_top_2_2,signoff,8.8,0.0,7.3,0,,15676,ade0375,release 2.2's top: first layout --only run of 19 layout deck and timing checks passed (+30.2 / +7.5; DRC 0; LVS) and its whole run failed the drop check (VSS 2.26% at a clock buffer on the rail above the keep-out); second layout with that row closed failed grid and LVS (rail pieces and two tap cells cut off); third layout with fillers in the row: whole run --record stopped at the session's end during DRC (433 of 706 windows) with 22 checks passed (bench coverage mutants gatesim power ir 1.38 / 1.26 / 0.16% lvs routing slack +8.8 / +7.3 grid); flat +10.3 / +2.9 func +826.8 / +2.4 shift; own checks pass but the drop report; no record; hand-off not run
rel22_04,frag_top_2_2,signoff,8.8,0.0,7.3,0,0,15466,d70110f,release 2.2's top third layout of rel22_03 unchanged: whole run --record -j 14 ended (1 h 18 min) with DRC 0 in 706 windows and 25 record figures written; failed only on the two pending rows it found nothing under (removed); drop report of both levels 1.59 / 1.48 / 0.16%; own checks pass; hand-off checks pass with the largest Liberty difference 1.65 ps
make_06,frag_top_2_2,signoff,8.8,0.0,7.3,0,0,15466,b49b570,make signoff of release 2.2 from a clean clone with the lock beside (THREADS=6 TOP_THREADS=8 R22_SIGNOFF_THREADS=12): 1 h 50 min; SIGNOFF PASS slice (29; record 18 of 18 with rel22_02) and top (30; record 27 of 27 with rel22_04) with the release bars; own checks of both levels failing cases bench cases and hand-off passed (largest Liberty difference 1.65 ps); DEFs and netlists equal to rel22_02 and rel22_03 by digest; flat +10.3 / +2.9 func +826.8 / +2.4 shift
order_01,frag_top_2_2,signoff,,,,,,,3c51f4b,release 2.2 rebuilt in an empty build folder (DEFs 3a9a3b3d and 91ffb350) with no whole run of the slice: the top's --only levels and power failed levels (no run of its own has judged this GDS) and gave power 164.36 mW against the recorded 484.64 (the eight slices left out); the two items that failed make signoff at 3c51f4b
make_07,frag_top_2_2,signoff,8.8,0.0,7.3,0,0,15466,b4d5125,make signoff of release 2.2 from a clean clone with the lock beside (THREADS=6 TOP_THREADS=8 R22_SIGNOFF_THREADS=12) with the top's whole run after the slice's: 1 h 24 min; SIGNOFF PASS slice (29; record 18 of 18) and top (30; levels passed; power 484.64 mW; record 27 of 27) with the release bars; own checks failing cases bench cases and hand-off passed (largest Liberty difference 1.65 ps); DEFs and netlists equal to make_06 by digest; flat +10.3 / +2.9 func +826.8 / +2.4 shift
