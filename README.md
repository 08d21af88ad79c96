# mollendo-frag

mollendo-frag is the IP fragmentation subsystem at the tunnel egress of a
2x400GbE DPU, in ASAP7 at 1.0625 GHz. Eight hardened slices (`frag_slice`,
four 256x128 SRAMs each) store each packet, fill in its inner TCP or UDP
checksum and cut it into fragments with rewritten outer IPv4 or IPv6
headers. The top (`frag_top`) gives every slice a frame buffer, merges four
frame buffers onto each of two 512-bit MAC streams, allocates fragment
identifiers, holds the AXI4-Lite registers on a divided clock and carries a
droop and temperature sensor as a black box. In release 2.0 each frame
buffer holds 16 KB (two `fakeram7_256x256`), so that a port carries uncut
9,014-byte frames at line rate; releases 1.0 and 1.1 have 4 KB buffers.
Release 2.1 adds a register bit that keeps `mac_valid` high inside every
frame, as a change in metal on release 2.0's layout.

![frag_top of release 2.0 (run jumbo_06): slices (olive) in two rows, the sixteen 256x256 frame-buffer SRAMs (pink) in two tiers with their buffers' logic (purple) in the spine, the registers (green) at the west end, the allocator (blue) beside the sensor (red) and its hatched keep-out, and the two merges (teal)](doc/images/frag_top_jumbo_routed.png)

## Status

**Release 2.1** (ECO 2, `doc/eco_continuous.rst`) adds `CONFIG` bit 9,
continuous frames: with it set a due read of a frame buffer always keeps
its cycle, so `mac_valid` stays high inside a frame, under MAC
backpressure too, and a slice waits while its own buffer is read. It is
made on release 2.0's routed database by a scripted stage
(`flow/eco/eco_continuous.tcl`) that joins 30 of release 2.0's 176 spare
cells, adds 25 cells for the merges' reservation count and routes 139
nets again; no start cell is removed, moved or resized, and the clock
tree and the base layers outside two windows of filler rows beside the
merges are release 2.0's (sign-off's frozen check). Its RTL and bench
changes are patches in `eco/continuous/`, its plan and review in
`doc/eco_continuous.rst` and the design review, section 5, and its layout
is drawn with the used spare cells, the added cells and the changed nets
in `doc/images/frag_top_continuous_eco.png`.

**Release 2.1 is not signed off: it misses the metal-only target.** With
the bit set and `mac_ready` low in bursts, a frame that follows another
frame of the same buffer lost a cycle of `mac_valid` after its first beat
(design review C9): the merge's credit in the hand-over, which no buffer
takes, held an output slot for two cycles. The fix (that credit reserves
no slot) changes the reservation count's arithmetic, which four attempts
could not make with spare gates (setup missed twice, equivalence failed
once, and the count rebuilt from 17 spare gates a merge missed setup by
490 ps, since the hand-over arrives 480 ps into the cycle and the spare
groups stand 50 to 90 um from the count). It is made with 25 added cells
beside the merges, as ECO 1 was made, and the goal of no added cell
stays open in `signoff/pending`. The whole sign-off run with `--record`
at commit c22e662 (run eco_03) passed 29 checks and failed the goals
check on the added cells and on the pending row of the gaps, which that
run closed (0 gap cycles in every phase) and which was then taken out.
The release bars refuse the open item, so `signoff run --release` on
release 2.1 fails on it. Every other target of the ECO is met, release
2.0's figures hold with the bit clear, and `make signoff` from a clean
checkout of commit 86bee8d with the lock beside it (run make_05, 3 h 30
min) rebuilt release 2.0 equal by digest to run jumbo_06 and signed it off
again with the release bars, rebuilt release 2.1 equal by digest to run
eco_03, and passed every step but release 2.1's release bars, which failed
on that listed item alone; every own check and the hand-off of both
releases passed.

**Release 2.0** gives every slice a frame buffer of 16 KB, so that every
frame a slice can send is held whole and each MAC port carries uncut
9,014-byte frames at 452.5 Gb/s. It is release 1.1 with the derivative's
RTL patch (`jumbo/rtl.patch`, frozen at commit 345f2c3: 256-row buffers,
frames offered only when whole, `VERSION` 0x46520200, a register stage on
the south row's streams), its bench patch (`jumbo/tb.patch`) and its
layout settings and scripts (`flow/jumbo`), in an outline of 820.0 x 420.2
um (344,564 um2). Its plan and review are in `doc/jumbo_plan.rst` and the
design review, section 4.

Release 2.0's configuration still passes on its own database with the
release bars after release 2.1's changes: SIGNOFF PASS, 30 checks, its
record compared (run eco_02, section 4, and again in run make_05 at commit
86bee8d, on a rebuild equal by digest to run jumbo_06).

**Release 2.0 is signed off at commit a04278a.** `make signoff` from a
clean checkout of that commit rebuilt the slice and the derivative's top
and passed every step in 1 h 58 min (run make_04): SIGNOFF PASS for the
slice (29 checks) and for the derivative's top with the release bars (30
checks, its record compared and its goals met, the outline among them),
flat timing in both modes, the IR report of both levels, every own check,
the bench's failing cases and the hand-off with its checks. Its layouts
equal those of runs slice_10 and jumbo_06 by digest. The record was
written by the whole run of run jumbo_06 on the same layout, which passed
29 checks and failed only on a stale row of the pending list that held
the record open. The commits after a04278a hold documents and run records
only.

**Release 1.1** (ECO 1, `doc/eco_mac_counters.rst`) is signed off on the
layout of commit 602bd92 (run eco_01), and **release 1.0** at commit
ac4bab3 (runs slice_10, top_11 and top_12). `make signoff` of commit
89cf7d7, whose steps are now those of `make signoff-release-1`, rebuilt
both from a clean checkout and passed every step (run make_03). Release 1.0's top and ECO 1 rebuilt with this release's
scripts came out equal by digest to runs top_11 and eco_01 (run jumbo_06,
section 5). The RTL of release 1.0 is frozen and locked; the RTL and bench
changes of releases 1.1 and 2.0 are patches in `eco/` and `jumbo/` that
the build applies to copies.

The figures below come from the runs named with them; each run's record
in `runs/` gives its commit. Release 2.0's figures are those of run
jumbo_06, which run make_04 reproduced at commit a04278a. Figures that depend on the SRAMs'
typical-only timing views (derated by 10%) are estimates.

| Target | Limit | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 |
|---|---|---|---|---|---|
| Slice input and output rate | >= 136 Gb/s | 136.0 and 136.0 (slice bench, slice_10) | unchanged | unchanged (release 1.0's slice) | unchanged |
| First-word latency, cutter idle | <= 11 cycles | 9 at the slice and inside the top (tb_02) | unchanged | unchanged (release 1.0's slice) | unchanged |
| 9,000-byte IPv4 packet at MTU 1,500 | <= 590 cycles | 587, also inside the top (tb_02) | unchanged | unchanged (release 1.0's slice) | unchanged |
| MAC port rate, four slices cutting at MTU 1,500 | >= 400 Gb/s per port | 448.9 and 447.8 (top bench, top_12) | 448.9 and 447.8 (make_03) | 448.9 and 447.1 (jumbo_06) | 448.9 and 447.1 with the bit clear; 451.7 and 451.3 with it set (eco_03) |
| MAC port rate, uncut 9,014-byte frames | >= 400 Gb/s per port (release 2.0) | 252.0 (tb_02) | 252.0 | 452.5 and 452.5 (jumbo_06) | 452.5 and 452.5 with the bit clear; 437.8 and 437.8 with it set (eco_03) |
| Alert to stall at every slice's output | <= 4 cycles | 3 at all eight | 3 at all eight (ECO RTL) | 3 at all eight (jumbo_06) | 3 at all eight (make_05) |
| Slice setup at SS / hold at FF, sign-off | >= 0 | +18.3 / +9.9 ps (slice_10) | unchanged | unchanged | unchanged |
| Slice, second timer with the full adder's arcs | >= 0 | +12.3 / +9.9 ps (slice_11) | unchanged | unchanged | unchanged |
| Top setup at SS / hold at FF, sign-off | >= 0 | +9.7 / +9.6 ps (top_12) | +9.1 / +5.8 ps (make_03) | +19.1 / +7.1 ps (jumbo_06) | +19.3 / +7.1 ps (eco_03) |
| Flat setup / hold, func | >= 0 | +4.1 / +7.0 ps (flat_04) | +2.4 / +5.7 ps (make_03) | +8.3 / +7.1 ps (jumbo_06) | +7.4 / +5.7 ps (make_05) |
| Flat setup / hold, shift | >= 0 | +820.0 / +5.0 ps (flat_04) | +820.0 / +5.3 ps (make_03) | +822.5 / +7.1 ps (jumbo_06) | +822.5 / +5.4 ps (make_05) |
| Static IR drop, slice share | <= 0.5% | 0.31% VDD, 0.26% VSS (slice_10) | unchanged | unchanged | unchanged |
| Static IR drop, top share | <= 1.5% | 1.38% VDD, 1.32% VSS (top_12) | 1.38% VDD, 1.32% VSS (make_03) | 1.375% VDD, 1.25% VSS (jumbo_06) | 1.375% VDD, 1.25% VSS (eco_03) |
| Static IR drop, both levels | <= 2% | 1.69% VDD, 1.58% VSS | 1.69% VDD, 1.58% VSS (make_03) | 1.68% VDD, 1.51% VSS (jumbo_06) | 1.68% VDD, 1.51% VSS (make_05) |
| Static IR drop, VDDA | <= 1.5% (top), 2% in all | 0.13% (top_12) | 0.13% (make_03) | 0.13% (jumbo_06) | 0.13% (eco_03) |
| SLVT share | <= 35% per level | 3.7% slice, 4.8% top | 3.7% slice, 4.8% top | 3.7% slice, 6.0% top | 3.7% slice, 6.0% top |
| Scan chains | <= 350 flops | top's 88 chains of 241 to 242; 248 chains shift | top's 88 chains of 244 to 266; 248 chains shift (make_03) | top's chains at most 265; 248 chains of 75,742 flops shift (jumbo_06) | top's chains at most 266; 248 chains of 75,745 flops shift (make_05) |
| Slice outline | <= 18,682 um2 | 18,681 um2 (slice_10) | unchanged | unchanged | unchanged |
| Top outline | <= 283,064 um2 (1.x), <= 344,564 um2 (2.0) | 283,064 um2, 820.0 x 345.2 um (top_12) | 283,064 um2 (make_03) | 344,564 um2, 820.0 x 420.2 um (jumbo_06) | unchanged (frozen) |
| Top cells at synthesis | <= 72,000 | 56,016 (top_12) | 56,770 (make_03) | 62,316 (jumbo_06) | 62,388 (eco_03) |
| Spare cells | | | | 192 in 16 groups, outside the chains (integration notes, section 10.4) | 30 used, 146 of 176 left (integration notes, section 10.6) |
| ECO: cells added / moved / removed | <= 1,000 / 0 / 0 | | 876 / 0 / 0 (make_03) | | 25 / 0 / 0, none resized (eco_03) |
| ECO: nets routed again | <= 1,500 | | 1,231 (make_03) | | 139 (eco_03) |
| Continuous frames: gap cycles inside frames, bit set | 0 | | | | 0 in all six phases, under backpressure too (eco_03; 20 under backpressure in eco_02, C9) |
| Continuous frames: ECO limits | 0 cells added, moved, removed, resized; <= 400 nets | | | | 25 added (missed: the C9 count, open); 0 moved, removed, resized; 139 nets (eco_03) |
| Hand-off Liberty against the timer | within 2 ps | every port of every view: 0.49 ps slice, 1.93 ps top (make_02) | every port of every top view: 1.93 ps (make_03) | every port of every top view: 1.69 ps (jumbo_06) | every port of every top view: 1.69 ps (make_05) |

In releases 1.0 and 1.1 a frame longer than a frame buffer (an uncut
packet above 4 KB) passes at its slice's rate (design review R11); release
2.0 holds every frame a slice can send. In every release `mac_valid` may
fall between the beats of a frame (interface specification, section 5.1),
unless release 2.1's `CONFIG` bit 9 is set (section 5.7). Release 2.1's
sign-off figures come from run eco_03 at commit c22e662, its bench's from
the sign-off command's runs in Verilator, and its own checks' and
hand-off's from run make_05 on the same layout.

## Release 2.1: the ECO's trials

The ECO's layout was judged after each trial by the flow's final report and
by sign-off's frozen and equivalence checks (runs eco_02 and eco_03).

| Trial | Cause and fix | Before | After |
|---|---|---|---|
| The bit crossing the spine | one register drove eight buffers through four repeaters along 750 um; a register of the bit at each merge's group now feeds that port's buffers | -236.7 ps at buffer 7's ready | +67.1 ps least at the ready registers (release 2.0's) |
| Read-back of bit 9 and `VERSION` bit 0 | ORed at the read data's D, after the read multiplexer's late term; now on the AO21's early single term | -87.6 ps | +47.0 ps and +107.1 ps |
| Slew at the merges' flags | the buffers' groups took the merge flops' `QN`; they now take the merges' inverters | 351 ps (limit 320) | within the limit |
| Cells counted as removed | tie cells left with no connection; they keep their nets | 17 | 0 |
| Gaps under backpressure (C9) | gated credit by the next grants (-56.2 ps), with an inverter fewer (-72.2 ps), by the hand-over (timing met, equivalence failed on three count registers), the count rebuilt from 17 spare gates a merge (-490.0 ps); then 25 added cells beside the merges' counts | 20 gap cycles | 0 gap cycles, +37.5 ps least setup at the counts (flow report); the metal-only target missed (open) |
| Legalizing the added cells | the merges stand in fenced regions; the new cells join their count's region | DPL-0036 on all 25 | placed, 0 start cells moved |

## Release 2.0: what was closed

The derivative's first full pass (runs jumbo_01 to jumbo_04) left the
items below open; each was closed at its cause.

| Item | Cause and fix | Before | After | Run |
|---|---|---|---|---|
| Flat hold at FF at the stream stage of slice 7 and buffer 7's scan inputs | flat timing counts the input budgets from a mean clock arrival 8.4 ps earlier than sign-off's; the routed top's repair now holds the core inputs 10 ps past the mean (184 buffers) | -6.4 ps func, -6.7 ps shift | +17.4 ps and +20.1 ps at those ends; worst flat hold +7.1 ps | jumbo_06 |
| Thin hold margins at sign-off | the same ends | +1.9 ps func, +0.4 ps shift | +7.1 ps in both modes | jumbo_06 |
| Top's VDD drop at slice 1 | the taller spine's bump rows stood 26 um apart, the first 3.5 um beyond the spine edge; they now stand no further apart than release 1.1's (eleven rows, 235 bumps a net); the plan is corrected | 1.475% (share 1.5%) | 1.375% | jumbo_05, jumbo_06 |
| Mutant survivor at `frag_merge.sv` line 47 | a merge run with every buffer of a port ready in the same cycle | survived | caught | jumbo_07 |
| Review finding J1 | a regs run that clears the south row's enables in the cycle after the stage took a first word, failing on a stage that ignores the enable | no run | passes, case kept | jumbo_07 |
| Failing bench cases | kept in `tests/cases/bench_jumbo` with `make frag_top_jumbo-bench-cases` | scratch only | nine cases, each caught | jumbo_07 |
| Sign-off record | whole run with `--record` | none | 20 figures in `runs/signoff.csv` | jumbo_06 |
| Hand-off views | `make frag_top_jumbo-handoff` (`build/handoff_jumbo/`) | none | written, every check passing | jumbo_06 |
| Release bars and a clean checkout | `make signoff` builds release 2.0 and runs the derivative's whole sign-off run with `--release` | not run | every step passed in 1 h 58 min, layouts equal by digest | make_04 |

A later revision of the bench patch from the first round, which moved the
bench's generated long packets to fixed places in its tables, was left out:
it fixes no fault, and the committed revision passes the function checks.

## Closed and open

Closed: releases 1.0, 1.1 and 2.0 as stated above, and release 2.1's
items but one. `doc/integration.rst` (sections 10 and 10.6),
`doc/release_2_0_notes.rst` and `doc/release_2_1_notes.rst` describe
releases 2.0 and 2.1, `doc/release_notes.rst` and
`doc/release_1_1_notes.rst` releases 1.0 and 1.1. CI's `make test` runs the
function checks of the five configurations side by side at three threads
each beside the other steps; it passed on a fresh clone of commit f9227f2
in 18 minutes 26 s with the machine to itself, and on commit d5736e8 in 29
minutes 26 s at a lower priority while release 2.1's whole sign-off run
shared the machine (17 minutes 9 s with four configurations, commit
6e58084).

Open against the targets: release 2.1's metal-only target, missed by the
25 cells that the merges' count of design review C9 adds (one row in
`signoff/pending`), and with it release 2.1's release bars, which refuse
any open item, so `make signoff` ends failed on that step (run make_05).

The full adder's arcs are not an open item: the sign-off timer warns of the
kit's `FAx1` arcs from `CON` to `SN` when it reads the library and times
them, since its slack on the slice equals that of a timer that follows
them and not that of one that drops them (run slice_11).

Weaknesses found and listed, none of which fails a check:

- With release 2.1's bit set a slice waits while its own buffer is read,
  so a port's rate of uncut frames falls from 452.5 to 437.8 Gb/s
  (run eco_03). Release 2.1's bench counts gaps in run `merge` for the
  goal rather than failing the run, a way taken while C9 stood open; the
  goal (at most 0) still fails on any gap there.
- Release 2.1's flat hold at FF is +5.7 ps (func) and +5.4 ps (shift),
  against +7.1 ps in release 2.0: the east merge's `reserved[0]` now takes
  `mac_ready[1]` through two added cells (run make_05). It passes, with
  less margin than release 2.0 kept.
- Release 2.1's base layers differ from release 2.0's in two windows of
  filler rows beside the merges (the 25 added cells), so a later metal-only
  change starts from release 2.1's base layers, not release 2.0's.
- The added cells' nets into the merges' counts were found by evaluating
  the synthesized netlist's nets on random values; the stage checks each
  driver's kind, and equivalence checking proves the result, but the
  stage names those nets and would need the search again on another
  netlist.
- `mac_valid` falls inside frames on both ports with release 2.1's bit
  clear, as the interface specification (section 5.1) allows. In release 2.0's workload
  run it fell inside 962 of 1,229 frames of port 0 (5,223 cycles) and 1,023
  of 1,199 of port 1 (5,315 cycles), and in the run of uncut frames inside
  446 of 790 frames on each port (run jumbo_06).
- Three mutants of the sign-off command's draw survive on releases 2.0 and
  2.1 (runs jumbo_07, eco_02 and eco_03): the
  fourth byte of a status counter (2^24 events, reached by the preload bench
  but not by the command's mutant build) and the stall flag's reset value
  (proved to change no output), as in release 1.x, and `expect_first` of
  slice 7's ingress held at 1, which in release 2.0, with the south row's
  slice enable applied at the stream stage, only lowers `in_ready` inside
  a packet while the slice's records are full, where the interface
  specification (section 4.1) leaves `in_ready` free (run jumbo_07).
- The merge run's count of first-beat waits (at least 20) depends on the
  random stream, and one simulator saw 18 on an earlier revision of the
  bench: its margin is thin (run jumbo_07).
- The layout tool's Liberty writer leaves the full adder's output-to-output
  arcs out of a block's view, so the top uses no full adder (run top_11).
- The layout's timer, with the slow and the fast corner in one session,
  gives the divided AXI clock the slow corner's latency up to its divider
  at the fast corner too. The mending step after routing times the
  AXI4-Lite outputs without that clock for this reason (run top_11).
- The port budgets count from the mean clock arrival of the top's
  registers, while flat timing counts them from the mean of both levels'
  registers, 8.4 ps earlier in release 2.0; the derivative's inputs are
  therefore held 10 ps past the mean (run jumbo_06). In release 1.1 the
  stream inputs into the slices keep +2.4 ps of flat setup (run flat_05).
- Flat timing of release 1.x reads no Liberty view of the frame-buffer
  SRAM, so paths into and out of its SRAMs are timed by the top's sign-off
  alone; release 2.0's flat timing reads that view.
- The frame-buffer SRAMs have typical-only timing views, so every timing
  figure through them is an estimate.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the SRAM, clock gate and synchronizer wrappers |
| `eco/` | Patches of ECO 1 (release 1.1) to the frozen RTL and bench, and in `eco/continuous/` those of ECO 2 (release 2.1) to release 2.0's, which the build applies to copies |
| `jumbo/` | Patches of the 16 KB frame-buffer derivative (release 2.0) to release 1.1's RTL and bench, applied to copies |
| `tb/`, `model/`, `tests/` | Testbenches, Python reference model, generated cases, inputs of the own checks |
| `constraints/` | SDC of each level by mode |
| `flow/` | Layout settings and scripts (floorplan, pins, grid, scan, clock, routing, checks, views) |
| `views/` | The sensor's LEF, Liberty and model, written from its data sheet, and the SRAM models |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, layout of each level, verification, integration, design review, release notes |
| `runs/` | Table of the runs (`runs.csv`), the sign-off record (`signoff.csv`) and a record of each run that decided something |
| `tools/` | Make includes and scripts that drive the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools and commands

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform, OpenROAD, KLayout, Python 3.11, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model self-checks, own checks and their failing cases, the function checks (bench, coverage, mutants) of the slice, release 1.0's top, ECO 1 and release 2.0's top side by side at three threads each, the top bench with the slice ports probed, the slice flow through placement with its floorplan check, equivalence proof and scan shift, and the early sign-off of both levels |
| `make signoff` | Releases 2.0 and 2.1 from a clean checkout: the slice to GDS and its whole sign-off run and own checks, beside the derivative's top to GDS, its whole sign-off run with the release bars and the ECO's layout; then the ECO's whole sign-off run with the release bars beside release 2.0's flat timing, IR report, own checks, failing bench cases and hand-off; then the ECO's own checks, failing bench case, picture check and hand-off. Runs make_04 (release 2.0's steps) and make_05 (both releases, 3 h 30 min) used `THREADS=8 TOP_THREADS=6`; make_05 failed only release 2.1's release bars, on its listed item |
| `make frag_top_continuous-final`, `make frag_top_continuous-checks`, `make frag_top_continuous-handoff` | Release 2.1: the ECO stage on release 2.0's routed database with its final report and GDS, its own checks, and its hand-off views in `build/handoff_continuous/`; `make function-frag_top_continuous` runs its function checks and `make frag_top_continuous-image` its picture |
| `make signoff-release-1` | Releases 1.0 and 1.1 from a clean checkout, as run make_03 ran them: both levels, ECO 1, their sign-off runs, own checks, hand-off and reports |
| `make frag_top_jumbo-handoff` | Release 2.0's GDS, LEF, Liberty per mode and corner, netlist, parasitics, SDC and budgets, with the slice and sensor views and flat timing, in `build/handoff_jumbo/`, and their checks |
| `make handoff` | The same for release 1.0 (`build/handoff/`) and release 1.1 (`build/eco1/handoff/`) |
| `make frag_top_jumbo-all` | The derivative from RTL to GDS in `build/jumbo_flow`, its whole sign-off run and its own checks (`make function-frag_top_jumbo` for its function checks alone, `make frag_top_jumbo-bench-cases` for the bench's failing cases) |
| `make frag_top-eco-final`, `make frag_top-eco-checks` | ECO 1 on the routed release top, and the own checks on its layout |
| `make frag_slice-final`, `make frag_top-final` | Flow of one level to its final database and GDS |
